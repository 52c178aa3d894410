# Settings shared by the configuration of release 1.1's layout and that of the library ECO
include = ["signoff/arlon_cov.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The four-state reset check must catch a lost reset on a control output
[[fault]]
name = "xcheck_lost_reset"
patch = "tests/faults/xcheck_lost_reset.patch"
command = "scripts/reset_xcheck.sh build/fault_xcheck"
says = "XCHECK FAIL"

# The four-state reset check must catch an unknown first-beat flag
[[fault]]
name = "xcheck_first_beat"
patch = "tests/faults/xcheck_first_beat.patch"
command = "scripts/reset_xcheck.sh build/fault_xcheck"
says = "XCHECK FAIL"

# The four-state reset check must refuse a bench port of the wrong width
[[fault]]
name = "xcheck_port_width"
patch = "tests/faults/xcheck_port_width.patch"
command = "scripts/reset_xcheck.sh build/fault_xcheck"
says = "XCHECK FAIL"

# Ports that the interface document defines but the function does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]",
         "snap_tdata[12]", "snap_tdata[13]", "snap_tdata[14]", "snap_tdata[15]",
         "snap_tdata[28]", "snap_tdata[29]", "snap_tdata[30]", "snap_tdata[31]",
         "snap_tdata[44]", "snap_tdata[45]", "snap_tdata[46]", "snap_tdata[47]",
         "snap_tdata[60]", "snap_tdata[61]", "snap_tdata[62]", "snap_tdata[63]"]
reason = "byte-lane address bits and the transfer size are not decoded (every access is a word), NONSEQ and SEQ are told apart by htrans[1] alone, and bits [15:12] and [31:28] of each sample half are ignored"

# Outputs fixed by the interface document
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register slave answers every transfer with OKAY"

# Registers clocked apart from the mean arrival on purpose
[[timing.offset]]
name = ["partial_read_data*"]
reason = "the partial banks' read registers sit on the bank branch of the clock tree, up to 1.5 ns after the mean arrival at the slow corner, so that they take the SRAMs' read data late in the cycle; they are on port paths only as scan chain ends and, in scan shift, through scan_en, whose paths keep over 14 ns of setup and 0.17 ns of hold there"

# Crossings between core_clk and fabric_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_link_core.ack_q", "u_link_fabric.req_q"]
gated_by = ["u_core_reset_sync.stage[1]", "u_core_reset_sync.taken", "u_fabric_reset_sync.stage[1]", "u_fabric_reset_sync.taken"]
reason = "the handshake's request and acknowledge, each through a two-flop cov_sync, and each gated low by its own domain's reset synchronizer from the reset pin's fall until that domain leaves reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_core_reset_sync.taken", "u_fabric_reset_sync.taken"]
modes = ["func"]
reason = "each reset pin clears its synchronizer's pulse flop without a clock, so that a pulse is kept until the domain is in reset; the flop loads 1 only on an edge with its synchronizer's second stage low, and its output reaches only that synchronizer's first stage and the gate on the domain's req or ack, whose two-flop cov_sync on the other clock takes it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage", "u_link_fabric.u_ack_sync.stage"]
modes = ["func"]
reason = "core reset pin, sampled by its two-flop synchronizer, which takes the core in and out of reset on core_clk edges; through the gate on ack it also reaches the register side's two-flop cov_sync of ack"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage", "u_link_core.u_req_sync.stage"]
modes = ["func"]
reason = "fabric reset pin, sampled by its two-flop synchronizer, which takes the register side in and out of reset on fabric_clk edges; through the gate on req it also reaches the core's two-flop cov_sync of req"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode takes each reset pin through its bypass to the clear pins of its own domain and to the other domain's two-flop cov_sync of that reset; the tester holds both pins high while it shifts, and the shift constraints time each pin with its 16 ns budget"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]", "u_fabric_reset_sync.stage[1]", "u_core_reset_sync.taken", "u_fabric_reset_sync.taken"]
reason = "each domain's synchronized reset is seen by the other domain through a two-flop cov_sync, as a status level, and with the pulse flop it gates the domain's req or ack into the other domain's two-flop cov_sync"

[[crossing]]
scheme = "qualified"
from = ["hold_enable", "hold_det_count", "hold_group_count"]
reason = "settings held on the fabric side while req is high; the core loads them only when its synchronized req rises"

[[crossing]]
scheme = "qualified"
from = ["held_events", "held_enabled", "held_aligned", "held_busy", "held_det_applied", "held_group_applied",
        "held_snapshot_count", "held_matrix_count", "held_frame_count", "held_drop_count"]
reason = "status held on the core side while ack is high; the fabric side loads it only when its synchronized ack rises"
