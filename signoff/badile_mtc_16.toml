include = "signoff/badile_mtc_140.limits.toml"
design = "build/grade16/design.json"

# an earlier stage's layout can be timed with -D layout=STAGE, and a copy of the grade's results in
# another folder with -D results=FOLDER
[vars]
layout = "final"
results = "build/grade16"

# release 1.6, release 1.2's sources with the FLUSH and RESTART mend, synthesized at 7.142 ns
# and laid out anew in release 1.1's outline
[files]
synth = "$results/synth/badile_mtc.v"
def = "$results/$layout.def"
gds = "$results/filled.gds"

[[mode]]
name = "func"
sdc = ["build/grade16/src/constraints/badile_mtc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade16/src/constraints/badile_mtc_shift.sdc"]

# port budgets beyond the locked ones: scan ports in both modes, functional ports in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "tag_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# the tester changes a reset port only in the first 10 ns after its own shift clock edge
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave takes bursts as single transfers and ignores hburst, hprot and hmastlock, and only htrans[1] tells a transfer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# crossings: synchronizers, fifo pointers, domain links and resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tdc_n", "rst_fab_n"]
modes = ["func"]
reason = "domain resets assert asynchronously and release through mtc_reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from = ["u_clock_core.u_reset_sync.rst_out_n", "u_clock_tdc.u_reset_sync.rst_out_n"]
modes = ["func"]
reason = "a domain's synchronized reset asserts the fabric link sender's copy asynchronously, which releases through its own two flops"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tdc_n", "rst_fab_n"]
modes = ["shift"]
reason = "in shift each reset port drives the reset pins of its own domain past the release flops and synchronizers, timed against its own shift clock from the tester's window"

[[crossing]]
scheme = "synchroniser"
from = ["u_tag_fifo.u_write_side.write_pointer_gray", "u_tag_fifo.u_read_side.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, into two-flop mtc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tag_fifo.u_write_side.request", "u_tag_fifo.u_read_side.request", "u_tag_fifo.u_write_side.acknowledge", "u_tag_fifo.u_read_side.acknowledge"]
reason = "four-phase handshake between the FIFO sides that empties the FIFO after a reset of either domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.u_tdc_sender.request", "u_ahb_slave.u_core_sender.request", "u_link_tdc.acknowledge", "u_link_core.acknowledge"]
reason = "four-phase request and acknowledge of the domain links"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_core.running", "u_clock_tdc.running"]
reason = "run flops of the root gates, read by the fabric as the clock-running bits of STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.core_op", "u_ahb_slave.core_address", "u_ahb_slave.core_data", "u_link_tdc.response", "u_link_core.response", "u_link_tdc.error", "u_link_core.error"]
reason = "link words held stable from before the request rises until the acknowledge falls"

# queue_half and queue_sign are one-bit unpacked arrays of ascending range ([DEPTH]), and synthesis
# numbers their bits from the other end: the netlist's queue_half[0] is written when the write pointer
# is 3, so it holds the RTL's element 3. Paired by name, the eight registers of these arrays in each
# count stage and the half and sign bits of the two addresses loaded from them compare different
# elements (12 a stage, 48 in all).
# The equivalence check of the final netlist against the RTL, from reset with registers not paired
# one to one, proves the outputs and macro inputs equal (make equivalence EQUIVALENCE_STAGE=final).
[[retimed]]
registers = ["u_engine.u_count_bank.g_stage*.u_stage.queue_half", "u_engine.u_count_bank.g_stage*.u_stage.queue_sign", "u_engine.u_count_bank.g_stage*.u_stage.first_address", "u_engine.u_count_bank.g_stage*.u_stage.second_address"]
reason = "synthesis numbers the elements of the one-bit queue arrays in the other order, so pairing by name compares different entries; the final netlist is proved equal to the RTL from reset"

# The extra rules run on one core and would take the block's run past an hour; they are left to a
# release run, which applies the same cut over 10,000 cells.
[decks]
extra_rules = false

# Release 1.1's routed layout is the start: the grade keeps its ports, pins, pin order and outline, so that
# the chip top can take either grade in the same place.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the grade's hand-off views committed under views/grade16/, held to the ones that make grade16-views builds
[[rebuilt]]
committed = "views/grade16/badile_mtc.lef"
built = "build/grade16/views/badile_mtc.lef"

[[rebuilt]]
committed = "views/grade16/badile_mtc_slow.lib"
built = "build/grade16/views/badile_mtc_slow.lib"

[[rebuilt]]
committed = "views/grade16/badile_mtc_typ.lib"
built = "build/grade16/views/badile_mtc_typ.lib"

[[rebuilt]]
committed = "views/grade16/badile_mtc_fast.lib"
built = "build/grade16/views/badile_mtc_fast.lib"

[[rebuilt]]
committed = "views/grade16/badile_mtc_func.sdc"
built = "build/grade16/views/badile_mtc_func.sdc"

[[rebuilt]]
committed = "views/grade16/badile_mtc_shift.sdc"
built = "build/grade16/views/badile_mtc_shift.sdc"
