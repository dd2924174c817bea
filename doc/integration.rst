Palpa-RRG integration notes
===========================

Palpa-RRG is delivered to the chip as one flat hard block in sky130hd,
5,471.70 by 930.24 um, with its eight SRAM macros in a row along the north
edge. Jets, APB and the test ports enter on the west short edge, and requests
and eight scan outputs leave on the east short edge, so the long edges stay
free for the tracker-link deserializers. The block runs on two asynchronous
clocks and one supply pair, and its met4 and met5 straps lie on the chip's
grid so that the chip's grid continues across it.

Unless another run is named, figures come from the frozen design, run
``eco-stages2``: the detailed route of run ``backend-pass5`` repaired by the
ECO stage in two passes, taken through the whole sign-off (commit 9d8337c).
It is signed off (``SIGNOFF PASS``), with the clock skew inside a tile above
its own target (section Clock tree). The ECO'd design, run
``kit-eco-pass3``, takes the late kit update (section Frozen and ECO'd
designs) and is signed off at the kit update's Liberty and extraction rules
(``SIGNOFF PASS``, commit 81b757e), with the same clock skew miss. Figures
that rest on the SRAM's typical-only timing and power view are marked as
estimates.

Outline
-------

The outline was sized once from the frozen netlist (Palpa-RRG
specification, section Floorplan) and is fixed in the floorplan script, so
neither a later netlist nor the ECO moves it.

================  ====================================================
Item              Value
================  ====================================================
Die               5,471.70 by 930.24 um (5,089,994 um2), origin at (0, 0)
Core              5,451.46 by 908.48 um, lower-left corner at (10.12, 10.88)
Margins           10.12 um on the short edges, 10.88 um on the long edges
Rows              334 rows of 2.72 um, 11,851 sites of 0.46 um
Signal routing    met1 to met4
Supply            met1 rails, met4 and met5 straps
================  ====================================================

The SRAMs (``sky130_sram_1kbyte_1rw1r_32x256_8``, 479.78 by 397.5 um) stand
unrotated in layer order from west to east. All eight have their lower edge
at y = 473.05 um, so their tops are 59.69 um below the north die edge.

=====  ======================================  ==========================
Layer  Instance                                Lower-left x (um)
=====  ======================================  ==========================
0      ``u_tile0/u_scan_even/u_sram/u_macro``  1,021.58
1      ``u_tile0/u_scan_odd/u_sram/u_macro``   1,561.36
2      ``u_tile1/u_scan_even/u_sram/u_macro``  2,101.58
3      ``u_tile1/u_scan_odd/u_sram/u_macro``   2,641.36
4      ``u_tile2/u_scan_even/u_sram/u_macro``  3,181.58
5      ``u_tile2/u_scan_odd/u_sram/u_macro``   3,721.36
6      ``u_tile3/u_scan_even/u_sram/u_macro``  4,261.58
7      ``u_tile3/u_scan_odd/u_sram/u_macro``   4,801.36
=====  ======================================  ==========================

Pins
----

Each signal pin is a 0.8 by 0.3 um rectangle on met3 at a short edge, at
x = 0 to 0.8 um on the west edge and x = 5,470.90 to 5,471.70 um on the east
edge. The pin placer is given met3 for the short edges and met2 for the long
ones, which carry no pins. Each interface has a stretch of its edge,
fixed in the floorplan script as a fraction of the die height. Within its
stretch the placer chooses the positions, and the ECO keeps them. The port
names and their behaviour are given in the Palpa-RRG interface specification.

=============  ==============================================  =====  ================  ================
Interface      Ports                                           Edge   Stretch y (um)    Placed y (um)
=============  ==============================================  =====  ================  ================
APB            ``pclk``, ``presetn``, ``psel``, ``penable``,   west   511.63 to 883.73  511.70 to 882.98
               ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
               ``pready``, ``pslverr``
Clock, reset   ``clk``, ``rst_n``                              west   418.61 to 483.72  465.46 to 483.14
Jets           ``jet_valid``, ``jet_data``, ``jet_ready``      west   186.05 to 390.70  351.22 to 390.66
Test           ``scan_en``, ``test_mode``, ``scan_in[8:0]``,   west   46.51 to 167.44   151.30 to 166.26
               ``scan_out[8]``
Requests       ``req_valid``, ``req_data``, ``req_ready``      east   279.07 to 651.17  447.78 to 481.78
Scan outputs   ``scan_out[7:0]``                               east   46.51 to 232.56   222.02 to 231.54
=============  ==============================================  =====  ================  ================

The placed positions are those of the frozen design's abstract, and the
same since run ``backend-pass4``: the pins are placed once at the floorplan,
and neither ECO moves them. The abstract LEF gives the exact rectangles
(``clk`` is centred at y = 483.14 um and ``pclk`` at y = 594.66 um, for
example).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain.
The cells' ``VPWR`` and ``VPB`` and the SRAMs' ``vccd1`` go to ``VDD``, and
``VGND``, ``VNB`` and ``vssd1`` go to ``VSS``. The straps are placed at fixed
positions counted from the die origin, not from the core:

=====  ==========  ==========  ==========  =======================  =======================
Layer  Direction   Width (um)  Pitch (um)  ``VSS`` centres (um)     ``VDD`` centres (um)
=====  ==========  ==========  ==========  =======================  =======================
met1   horizontal  0.48        5.44        alternate row edges      alternate row edges
met4   vertical    1.6         27.14       x = 13.57 + 27.14 n      x = 27.14 + 27.14 n
met5   horizontal  1.6         27.20       y = 13.60 + 27.20 n      y = 27.20 + 27.20 n
=====  ==========  ==========  ==========  =======================  =======================

The block's straps line up with a chip grid of the same pitch, width and net
order when the block's origin is placed a whole number of pitches from the
origin of that grid. The met5 straps (33 of ``VDD``, 34 of ``VSS``) are pins
over their whole length, and the abstract has no met5 obstruction, so the
chip's met5 straps run straight across and merge with them. They cross the
SRAMs and connect to the SRAMs' met4 rings. The abstract obstructs met4 over
the whole block, and each met4 strap position has a pin at the north and
the south die edge (201 per net on each edge), where the chip's met4 straps
end on them.

For static IR drop the grid is fed only where straps meet the die edge, and
only at straps that run unbroken from edge to edge: all met5 straps at the
west and east edges, and the met4 straps that miss the SRAMs (59 of ``VDD``
and 58 of ``VSS``) at the north and south edges. That gives 184 feed points
per net. They are generated from the power grid database by the flow's power
source script. The met4 straps that stop at an SRAM are not counted as feeds,
although the chip can feed them too, so the figure errs on the high side.

=========================  =============  ======================================
Figure                     Limit          Frozen design, run ``eco-stages2``
=========================  =============  ======================================
IR drop, ``VDD``           3% per rail    0.45% (8.15 mV), estimate
IR drop, ``VSS``           3% per rail    0.44% (7.94 mV), estimate
Power on the workload      none           156.3 mW, estimate
Of which the eight SRAMs   none           72.7 mW, estimate
Of which the clock trees   none           53.4 mW, estimate
=========================  =============  ======================================

The worst drop on both rails is at the SRAM of layer 3 (2,881.25, 671.8 um).
The clock trees draw 16 mW more than in run ``backend-pass4`` because of the
3,112 leaf delay stages that balance the tree (section Clock tree).
Power is taken on the testbench's workload run in the functional mode at
tt_025C_1v80, with activity from a simulation without cell delays, so glitch
power is left out. Each SRAM is modelled at 6 mW on top of the power that
its view gives (statement of work, section Technical requirements). That
value is an assumption and not a characterized figure, so both the power and
the IR drop are estimates. The block's drop adds to the drop of the chip's
grid up to the block edge, and the two must share the 3% per rail.

Clocks and port timing
----------------------

==========  ==========  ======================  ===============  ============================
Clock       Port        Functional mode         Shift mode       Uncertainty (setup, hold)
==========  ==========  ======================  ===============  ============================
``clk``     ``clk``     12.5 ns (80 MHz)        50 ns (20 MHz)   375 ps, 50 ps
``pclk``    ``pclk``    40 ns (25 MHz)          50 ns (20 MHz)   375 ps, 50 ps
==========  ==========  ======================  ===============  ============================

The two clocks are asynchronous and may run at any ratio. The block passes all
crossings through its synchronizers and bounds those paths to 12.5 ns
without a hold check, so the chip must not relate the two clocks. ``pclk``
may stop between APB transfers while no reset is held, and the core keeps
processing events.

The port budgets are input and output delays, with a minimum of 0 ns on
all ports:

==========================================  ==========  ==================  ==================
Ports                                       Clock       Functional (in,     Shift (in, out)
                                                        out)
==========================================  ==========  ==================  ==================
``jet_valid``, ``jet_data``, ``jet_ready``  ``clk``     5.0 ns, 5.0 ns      20 ns, 20 ns
``req_ready``, ``req_valid``, ``req_data``  ``clk``     5.6 ns, 5.6 ns      20 ns, 20 ns
APB inputs and outputs                      ``pclk``    18 ns, 18 ns        20 ns, 20 ns
``scan_in[7:0]``, ``scan_out[7:0]``         ``clk``     5.0 ns, 5.0 ns      20 ns, 20 ns
``scan_in[8]``, ``scan_out[8]``             ``pclk``    16 ns, 16 ns        20 ns, 20 ns
``scan_en``                                 both        held at 0           20 ns on each
``test_mode``                               none        held at 0           held at 1
==========================================  ==========  ==================  ==================

The scan ports are idle in the functional mode, and their budgets there only
keep them constrained. Sign-off assumed a ``sky130_fd_sc_hd__buf_2`` driving
each input, 20 fF on each output and a 1.5 ns transition limit. A weaker
driver or a heavier load at the chip must be timed with the chip's
figures.

Each budget is counted from the mean clock arrival at the block's port
registers, not from the edge at the clock pin. The constraints pick, for each
clock, the port register whose arrival lies nearest the mean at every corner
and name its clock pin as the reference of the delays (``-reference_pin``).
The hand-off SDC writes this pin out with each delay. For the chip this
means:

* The chip delivers its clock edge at the ``clk`` or ``pclk`` pin.
  Everything from the pin to the port registers is the block's insertion
  delay, and the Liberty models contain it in their arcs, which refer to the
  pin.
* The insertion delay uses up neither side's budget, provided the chip's
  registers that launch and capture the port signals are clocked in step
  with the block's port registers, that is, later than the edge at the pin
  by the mean arrival below. A chip register clocked at the edge of the pin
  itself would launch its word almost one insertion delay early and break
  hold at the block.

For example, the ss timing model of the frozen design gives
``jet_data[0]`` a setup constraint of -4.60 ns (rise) and a hold constraint
of +4.68 ns against the rising edge at ``clk``. The own clock check of the
frozen design measured the port registers against their mean:

=================================================  ============  ============  ============
Figure (own clock check, run ``eco-stages2``)      ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=================================================  ============  ============  ============
``clk``, mean arrival of 58 port registers         8.23 ns       4.72 ns       3.22 ns
``clk``, largest distance from that mean           0.16 ns       0.10 ns       0.07 ns
``pclk``, mean arrival of 83 port registers        1.01 ns       0.58 ns       0.40 ns
``pclk``, largest distance from that mean          0.01 ns       0.01 ns       0.01 ns
=================================================  ============  ============  ============

The 58 ``clk`` port registers are those of the jet and request ports; the
scan ports' registers are the chains' ends. Sign-off limits the spread of
the ``clk`` port registers to 0.5 ns about their mean, and all three corners
meet it.

Clock tree
----------

The ``clk`` tree is balanced along the strip (Palpa-RRG specification,
section Clock tree). A buffered trunk on met3 and met4 runs from the west pin
to the middle of the strip and splits into two, four and then eight taps,
so every tap sees the same trunk length. Each tap drives a local tree over
one eighth of the strip, and each SRAM clock pin has a separate buffer at
the depth of the registers. After the tree is built, each leaf that is early
gets a chain of clock delay cells, up to the 97th percentile of the leaves'
mean arrivals, and the port registers are evened out last. The targets are
0.5 ns of skew at ss among the sinks of one tile, of the west block and of
the east end, and 1.0 ns across all of ``clk``. The ``pclk`` tree is small and stays in the west block.

The ECO's second pass resized three leaf delay stages to close the last
setup paths (record ``clock-stages``). The own clock check of the frozen
design, on the platform's nominal extraction of the routed database, gives
the following (run ``clock-check-dummy-loads``: the sinks are the registers'
and SRAMs' clock pins, without the tree builder's 863 dummy loads):

=====================================  ============  ============  ============
Figure (own clock check)               ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=====================================  ============  ============  ============
``clk`` insertion, 13,114 sinks        8.02 to 8.80  4.54 to 5.02  3.08 to 3.42
                                       ns            ns            ns
``clk`` skew (target 1.0 ns)           0.78 ns       0.48 ns       0.34 ns
Skew inside a tile (target 0.5 ns)     0.67 to 0.73  0.39 to 0.44  0.25 to 0.31
                                       ns            ns            ns
Skew in the west block                 0.68 ns       0.41 ns       0.26 ns
SRAM clock pins                        8.19 to 8.75  4.68 to 5.02  3.20 to 3.42
                                       ns            ns            ns
Port registers, largest distance       0.16 ns       0.10 ns       0.07 ns
``pclk`` skew, 91 sinks                0.03 ns       0.02 ns       0.01 ns
Worst slew at a ``clk`` tree pin       0.20 ns       0.13 ns       0.10 ns
=====================================  ============  ============  ============

The skew inside each tile and in the west block misses the 0.5 ns target at
ss. The tree stage balanced the leaves to 0.47 ns on placement parasitics
(run ``clock-leaves``), and routing spread them again. Timing at sign-off
includes that skew, and all paths meet it.

Resets
------

Both resets are active low, assert asynchronously and are released through a
two-stage synchronizer in their clock domain. Each must be held for at
least 160 ns, four ``pclk`` periods and twelve ``clk`` periods, whichever is
longest, so both clocks must run while a reset is held.

=============  ==========  ================  ===============================================  ===============================
Reset          Domain      Minimum           Effect of this reset alone                       After release
=============  ==========  ================  ===============================================  ===============================
``rst_n``      ``clk``     160 ns, four      ``jet_ready`` and ``req_valid`` low, events in   ``jet_ready`` and ``req_valid``
                           ``pclk`` and      flight lost, event number and status counters    low until after the third
                           twelve ``clk``    cleared, APB accesses answered at once with      rising edge of ``clk``
                           periods,          ``pslverr``. The APB side keeps running.
                           whichever is
                           longest
``presetn``    ``pclk``    160 ns, four      ``pready`` and ``pslverr`` low, no transfer      ``pready`` low until after the
                           ``pclk`` and      completes, a transfer in progress is             third rising edge of ``pclk``
                           twelve ``clk``    abandoned. The core keeps processing events.
                           periods,
                           whichever is
                           longest
=============  ==========  ================  ===============================================  ===============================

Neither reset clears the module tables, the pT table or the layer constants,
which have no reset value and must be written over APB after power-up and
before the first event. After a core reset the jet source must restart at an
event boundary, because the first word accepted starts event 0. In the shift
mode ``test_mode`` bypasses the synchronizers, so both resets act directly
and must be held inactive (high) while shifting.

Scan
----

Every flip-flop is a scan flip-flop except the first stage of each
synchronizer. The chains are stitched by location along the strip after
placement, and the RTL ties ``scan_out`` low, so the chains exist only in the
layout netlists, and scan patterns must be run on those.

=======  ========  ==================  ======================  ==================
Chain    Clock     ``scan_in`` edge    ``scan_out`` edge       Flops, frozen
                                                               design
=======  ========  ==================  ======================  ==================
0 to 7   ``clk``   west                east                    1,637 each
8        ``pclk``  west                west                    88
=======  ========  ==================  ======================  ==================

To shift, the chip holds ``rst_n`` and ``presetn`` high, drives
``test_mode`` and ``scan_en`` high and runs both clocks at 20 MHz.
``test_mode`` opens all clock gates (``sky130_fd_sc_hd__sdlclkp``) and
bypasses the reset synchronizers. The longest chain takes 1,637 cycles, or
81.85 us, to load. The own shift simulation passes on all nine chains of the
frozen design's final netlist (13,184 scan flops).

``scan_en`` reaches the scan-enable pins through a tree of ``buf_8``
buffers built at global placement. The shift constraints give it an input
budget of 20 ns on each clock, so the tester may change it up to 20 ns after
the edge at the port registers, and the tree must settle before the next
edge, 50 ns later. Sign-off times this path in the shift mode. On the frozen
design the worst ``scan_en`` path to a register has +17.68 ns of slack at ss
(``u_apb/apb_state[2]``), so the tree and the setup time take about 12.3 ns after the 20 ns
budget; the worst ``scan_en`` path of all is the gated ``scan_out[8]``,
+2.80 ns at ss against its 20 ns output budget. The shift constraints leave
``scan_en`` free, so the functional paths are timed at the 50 ns period as
well.

Views
-----

``make views`` writes the hand-off views of the routed database, and
``make eco-views`` writes the same set for the ECO'd design.

===================================  ================================================================
View                                 Contents and use
===================================  ================================================================
``palpa_rrg.gds``                    Layout for chip assembly, DRC and LVS
``palpa_rrg.lef``                    Abstract for the chip floorplan and router. Signal pins on met3,
                                     supply straps as pins on met4 and met5, obstructions from li1 to
                                     met4 over the whole outline and none on met5
``palpa_rrg_<corner>.lib``           Timing model per corner, written in a separate session from the
                                     functional constraints without ``set_driving_cell``, so the
                                     chip's real driver is timed. Arcs refer to the clock pins and
                                     include the insertion delay
``palpa_rrg.v``                      Netlist for simulation and flat timing, without fill, tap and
                                     decap cells
``palpa_rrg.pg.v``                   Netlist with supplies, for LVS
``palpa_rrg.spef``                   Parasitics from the platform's extraction rules (nominal RC),
                                     for flat timing with the netlist
``palpa_rrg_<mode>.sdc``             Constraints of ``func`` and ``shift``, read on the routed database
                                     at ss, with each budget written out as a number and its reference
                                     pin
===================================  ================================================================

The timing models cover the functional mode only. Shift timing at the chip
needs the netlist, the SPEF and the shift SDC. One model was written per
session because, with several corners loaded, the fast model took the
clock-to-output delays of the slow corner.

Corners
-------

====================  ======================  ================  ==================================
Corner                Conditions              Sign-off RC       Used for
====================  ======================  ================  ==================================
``ss_100C_1v60``      slow, 100 C, 1.60 V     maximum           setup and hold
``tt_025C_1v80``      typical, 25 C, 1.80 V   nominal           power and clock slew
``ff_n40C_1v95``      fast, -40 C, 1.95 V     minimum           hold
====================  ======================  ================  ==================================

Sign-off times setup and hold in both modes at all three corners, with 5%
OCV (derates of 0.95 early and 1.05 late). The SRAM has a typical view only.
It is read at all corners with twice that derate (0.90 and 1.10) on its cell
delays, so any figure that rests on it is an estimate. Sign-off extracts each
corner with its matching RC rules, but the platform's rules for the hand-off
SPEF hold one RC corner, so all three Liberty models read the same nominal
SPEF and can differ a little from the sign-off figures.

Frozen and ECO'd designs
------------------------

After the frozen design closes, the late kit update (statement of work,
section Late kit update) bans the ``dlygate4sd`` and ``dlymetal6s`` families
and every logic cell of drive 12 or 16, clock buffers included, and raises
met1 to met3 wire capacitance by 10%. The document Late kit update describes
how the updated kit copy is made. The ECO takes the update on the routed
database. It must leave no banned instance, meet all targets at the new
capacitance and change under 5% of the standard cells, with no macro or pin
moved. The frozen design already contains no banned cell (own target check
of run ``eco-stages2``).

=====================================  =============================================================
Item                                   ECO'd design against the frozen design
=====================================  =============================================================
Outline and pins                       The same, checked by the ECO's own sign-off against the frozen
                                       database
SRAM positions                         The same, since the ECO moves no macro
Abstract LEF                           The same outline and pins
Supply straps                          The same
Standard cells                         Under 5% added, removed, resized or moved, on and near the
                                       repaired paths, and new antenna diodes
Wiring                                 Changed nets rerouted, the rest kept
SPEF                                   Extracted with met1 to met3 capacitance 10% higher
Liberty models                         Same pins, arcs retimed on the new netlist and SPEF
Netlists and GDS                       Rewritten, with the changed instances
SDC                                    Same budgets, and the reference register may change because
                                       it is picked again from the new clock arrivals
=====================================  =============================================================

Extracted at ss with both rule sets, the frozen routed database goes from
1,149.7 pF to 1,259.2 pF of wire capacitance (Late kit update, section
Extraction rules), so the ECO'd SPEF and models differ from the frozen ones
on most nets. Measured first at the new capacitance, the frozen design reads
-0.328 ns of setup at ss on 318 endpoints, with 4 slew misses (run
``kit-eco-measure-stages2``). The ECO takes it in three passes (``make
kit-eco``, build/eco3 is the ECO'd design; record kit-eco), and its own
sign-off (``make signoff-eco``, run ``kit-eco-pass3``, commit 81b757e) gives:

=====================================  ==========================  ==========================
Figure                                 Frozen design,              ECO'd design,
                                       run ``eco-stages2``         run ``kit-eco-pass3``
=====================================  ==========================  ==========================
Liberty and extraction rules           the kit's                   the kit update's
Setup, func, ss / tt / ff              +0.010 / +3.21 / +3.97 ns   +0.047 / +3.17 / +3.95 ns
Hold, worst corner (ff)                +0.051 ns                   +0.058 ns
Shift mode, ss (``scan_out[8]``)       +2.80 ns                    +2.36 ns
IR drop, ``VDD`` / ``VSS``             0.45% / 0.44%, estimate     0.45% / 0.44%, estimate
Power on the workload                  156.3 mW, estimate          157.5 mW, estimate
Clock skew in a tile, ss (own check,   0.67 to 0.73 ns, west       0.67 to 0.78 ns, west
run ``clock-check-dummy-loads``)       block 0.68 ns               block 0.72 ns
Clock skew across ``clk``, ss          0.78 ns                     0.81 ns
Port registers about their mean, ss    0.16 ns                     0.14 ns
Standard cells changed                 -                           2.05% of 86,933 (126 added,
                                                                   13 removed, 1,127 resized,
                                                                   512 moved)
Banned instances                       0                           0
=====================================  ==========================  ==========================

The ECO keeps the outline, the macros and the pins, and its abstract matches
the frozen one in outline and pins (own checks ``check-eco-fixed`` and
``check-eco-lef``). The scan chains keep their lengths (own shift check on
the ECO'd netlist), and the resets are unchanged (own reset check). A chip
that takes the kit update uses the ECO'd views from ``make eco-views``.
