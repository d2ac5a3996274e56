# ----------------------------------------------------------------------------
# frx_deinterleaver.timing.toml   modes, crossings, scan and extra port budgets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/frx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/frx_shift.sdc"]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-stage reset synchroniser of its own domain"

# ----------------------------------------------------------------------------
# Ring to core
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.access_request*"]
to     = ["u_register_file.u_sync_request.first_stage*"]
reason = "request level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_write*", "u_ring_node.access_data*", "u_ring_node.access_address*",
          "u_ring_node.reply_address*"]
reason = "request fields loaded with the request and held until the acknowledge is seen; synthesis merges some address bits into reply_address"

# ----------------------------------------------------------------------------
# Core to ring
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.access_acknowledge*"]
to     = ["u_ring_node.u_sync_acknowledge.first_stage*"]
reason = "acknowledge level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.reset*"]
to     = ["u_ring_node.u_sync_core_reset.first_stage*"]
reason = "core reset state, so that the ring node refuses core accesses and closes an open request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.access_read_data*", "u_register_file.access_refused*"]
reason = "read data and refused flag held while the acknowledge is high"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout flow"

# ----------------------------------------------------------------------------
# Port budgets outside their own mode
# ----------------------------------------------------------------------------

# The scan ports are timed in func like the other ports of their chain's
# clock, so that none is left unconstrained once the chains are stitched.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.423]

# The functional ports keep their functional budgets while the chains shift
[[timing.port]]
name     = "pcs*"
modes    = ["shift"]
input_ns = [0.0, 0.376]

[[timing.port]]
name      = "client_*"
modes     = ["shift"]
input_ns  = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
