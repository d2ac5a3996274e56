#!/usr/bin/env python3
# ============================================================================
# restore_dates.py   set tracked files to their last commit's time
# ============================================================================
import os
import subprocess
import sys

# A new checkout dates every file now, so make would redo every stage of a
# build folder kept from before. Each tracked file that is unchanged in the
# work tree gets the time of the last commit that changed it, so a stage is
# redone only where a commit since the build changed its inputs.
root = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True,
                      check=True).stdout.strip()
os.chdir(root)

tracked = set(subprocess.run(["git", "ls-files", "-z"], capture_output=True, text=True,
                             check=True).stdout.split("\0")) - {""}
changed = set(subprocess.run(["git", "diff", "--name-only", "-z", "HEAD"], capture_output=True,
                             text=True, check=True).stdout.split("\0")) - {""}

history = subprocess.run(["git", "log", "--format=@%ct", "--name-only", "--no-renames"],
                         capture_output=True, text=True, check=True).stdout
dated = {}
stamp = None
for line in history.splitlines():
    if line.startswith("@"):
        stamp = int(line[1:])
    elif line and line not in dated:
        dated[line] = stamp

count = 0
for name in sorted(tracked - changed):
    if name not in dated:
        sys.exit(f"restore_dates: no commit found for {name}")
    if os.path.islink(name) or not os.path.exists(name):
        continue
    os.utime(name, (dated[name], dated[name]))
    count += 1
print(f"restore_dates: {count} files dated from their last commit, {len(changed & tracked)} changed files left")
