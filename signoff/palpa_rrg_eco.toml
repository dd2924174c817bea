include = ["signoff/palpa_rrg.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The frozen design that the ECO starts from, and the ECO'd design, as make passes them
# (-D frozen=..., -D eco=...)
[vars]
frozen = "build/final2"
eco = "build/eco3"

# The ECO starts from the frozen routed database and keeps the frozen synthesized netlist, so
# equivalence is judged against the same reference.
[files]
synth = "build/flow/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Kit update, in the copy that make kit-update writes: Liberty without the banned cells, so that
# a banned instance cannot link, and extraction rules with met1 to met3 capacitance times 1.1
[[corner]]
name = "ss_100C_1v60"
lib = ["build/kit_update/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "build/kit_update/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = ["build/kit_update/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"]
rcx = "build/kit_update/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["build/kit_update/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx = "build/kit_update/rcx/rules.openrcx.sky130A.min.calibre"

[frozen]
start = "$frozen/final.odb"
keep = ["pins", "outline"]

# Under 5% of the standard cells may change. Every added, removed, resized or moved cell counts,
# against the frozen design's count (the final count less the added cells plus the removed ones).
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.99

# The LEF copy adds the input gate areas that the kit's LEF lacks (flow/sram_lef.sh).
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement; the RTL ties scan_out low"

# The workload run measures events that never fall back; the overflow_load run measures
# the merge engine's worst case, and every run's interval must meet the same bound.
[[goal]]
figure = "bench_max_event_cycles"
max = 160

# The bridge starts a transfer on its setup phase and registers pready, and it addresses
# 32-bit words (specification of the interface, APB), so these inputs are never read.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "APB words are 32 bits wide and the setup phase alone starts a transfer"

# Crossings between clk and pclk, and the asynchronous resets (specification, Clocks,
# resets and modes; interface, APB)
# In shift, test_mode bypasses the reset synchronizers, and with scan_en free the functional
# paths behind the resets are timed as well. Both resets are held inactive while the chains
# shift (specification, Clocks, resets and modes).
[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["shift"]
reason = "resets held inactive while shifting, with the synchronizers bypassed by test_mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.request"]
reason = "four-phase handshake levels, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.first_stage", "u_reset_core.second_stage"]
reason = "core reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.first_stage", "u_reset_apb.second_stage"]
reason = "APB reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb.core_up"]
reason = "falls with the core reset and reaches the APB side only through the core-state synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_write", "u_apb.held_wdata"]
reason = "loaded on pclk before the request rises and held until it falls; the core captures them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_rdata", "u_apb.held_error"]
reason = "loaded on clk before the acknowledge rises and held until the request falls; the bridge reads them when its synchronized acknowledge rises"

# The SRAM's view limits its address and mask inputs to 0.04 ns, which no cell meets, and the
# flow reads a copy without that limit (flow/sram_liberty.sh).
[[timing.macro_pin]]
name = ["u_tile*/u_scan_*/u_sram/u_macro/addr0[*]", "u_tile*/u_scan_*/u_sram/u_macro/addr1[*]", "u_tile*/u_scan_*/u_sram/u_macro/wmask0[*]"]
reason = "SRAM address and mask pins carry a 0.04 ns limit that no cell meets; the SDC's 1.5 ns holds them"

# The specification budgets the scan ports only in shift. In the functional mode scan_en
# holds them idle, and the SDC still gives them the budgets of their neighbours on the same
# clock and edge, so that no port is left unconstrained.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
