Palpa-RRG specification
=======================

Palpa-RRG is the region-request generator of the Level-1 b-tag readout chip.
For every event it receives up to 16 calorimeter jets, keeps the four with the
highest pT, draws a cone around each of them on each of the eight tracker
layers, merges the cones of a layer into a list of disjoint rectangles and
tests all 256 detector modules of that layer against the list. Every module
that overlaps a rectangle is requested on the request port, and every event
ends with exactly one trailer word.

The block runs at 80 MHz in sky130hd. The chip takes every fourth event of a
1 MHz Level-0 accept, so an event arrives every 320 core cycles at most, and
the block must sustain one event every 160 cycles. The module tables, the pT
table and the layer constants are loaded over APB on a separate 25 MHz clock.

The block is a strip of about 6:1. Jets, APB and scan enter on the west edge
and requests leave on the east edge. The eight layers are handled by four
identical layer-pair tiles placed one after the other along the strip, so each
layer's SRAM, scan unit and merge engine sit together and only the selected
jets, the configuration bus and the request chain travel the full length.

Port names, the APB register map and the outcome of concurrent requests are
given in the Palpa-RRG interface specification. This document fixes the
function, the formats and the implementation plan.

Units
-----

=================  ====================  =========  ==========================================================
Unit               Module                Place      Job
=================  ====================  =========  ==========================================================
APB bridge         ``apb_bridge``        west       APB3 slave on ``pclk``, four-phase handshake to ``clk``
Configuration      ``config_regs``       west       pT table, status counters, configuration bus to the tiles
Jet selection      ``jet_select``        west       Keeps the four highest-pT valid jets of up to 16
Jet dispatch       ``jet_dispatch``      west       Radius lookup, event number, one jet-bus word per event
Layer-pair tile    ``layer_pair``        tiles 0-3  Everything of layers 2k and 2k+1
Cone cover         ``cone_cover``        tile       Three rectangles per jet and layer, and the jet's box
Wrap splitter      ``wrap_split``        tile       Cuts a rectangle that crosses phi = ±π in two
Merge engine       ``merge_engine``      tile       Disjoint rectangle list of each of its two layers
Scan unit          ``scan_unit``         tile (2)   Module table reads, overlap test, hit map of its layer
Request station    ``request_station``   tile       Drains the tile's hit maps into the request chain
Request output     ``request_out``       east       Trailer word and the request port
Wrappers           ``sram_256x32``,      any        The only modules that instantiate kit cells or macros
                   ``clock_gate``,
                   ``sync_2ff``,
                   ``reset_sync``
=================  ====================  =========  ==========================================================

The size parameter ``RECTS`` is the number of rectangles held per layer. It
is a parameter of the top level and may be set from 8 to 16.

Size
----

The block was planned at about 38,000 standard cells with ``RECTS`` = 12, and
``RECTS`` was to be set to the value whose synthesized count comes nearest
that figure. The first synthesis at 12 gave 79,198 cells and the synthesis at
8 gave 63,537 (run records ``synth-rects12`` and ``synth-rects8``), so
``RECTS`` is 8. The planned size is corrected to about 64,000 cells. About
14,100 of them are flip-flops, most of them in the working and scan lists
(four 32-bit rectangles per list entry and layer) and the 256-bit hit maps,
which the function needs whatever the mapping, so no setting of ``RECTS``
comes near 38,000 and no function was cut or padded to approach it.

At 8 entries a layer falls back to bounding boxes far more often than at 12.
The model's fallback rate per layer and event is:

==================================================  =========  =========  =========
Event mix                                           RECTS 8    RECTS 12   RECTS 16
==================================================  =========  =========  =========
Workload mix before events are redrawn              69.0%      9.4%       0.0%
Random four-jet events (pT 1 to 511, any position)  90.0%      33.4%      0.5%
==================================================  =========  =========  =========

Every fallback in these mixes was caused by a missing free entry. A
fallback list still covers the cones, so no module is lost, but more modules
are requested than the cones need. The workload case itself is drawn so that
none of its events falls back at 8.

Data formats
------------

Geometry uses an 8-bit grid in eta and in phi. Phi is cyclic: phi = ±π is the
boundary between 255 and 0. A rectangle and a module-table word share one
32-bit format with inclusive bounds:

=======  ==========
Bits     Field
=======  ==========
[31:24]  ``eta_lo``
[23:16]  ``eta_hi``
[15:8]   ``phi_lo``
[7:0]    ``phi_hi``
=======  ==========

A rectangle in a list never wraps, so it always has ``eta_lo <= eta_hi`` and
``phi_lo <= phi_hi``. A module word with ``phi_lo > phi_hi`` wraps around ±π
and covers ``phi_lo`` to 255 and 0 to ``phi_hi``. A module word with
``eta_lo > eta_hi`` is an empty table entry and never matches.

A jet word is 28 bits. A word with ``pt`` = 0 carries no jet.

=======  ========  ==================================
Bits     Field     Meaning
=======  ========  ==================================
[27]     ``last``  Final word of the event
[26:16]  ``pt``    Transverse momentum, 11 bits
[15:8]   ``eta``   Eta of the jet centre
[7:0]    ``phi``   Phi of the jet centre
=======  ========  ==================================

A request word is 24 bits.

=======  ============  ===========================================  ======================================
Bits     Field         Request                                      Trailer
=======  ============  ===========================================  ======================================
[23:13]  ``event``     Event number                                 Event number
[12]     ``trailer``   0                                            1
[11]     ``overflow``  The layer fell back to bounding boxes        Some layer of the event fell back
[10:8]   ``layer``     Layer 0 to 7                                 0
[7:0]    ``module``    Module 0 to 255                              Bit L set where layer L fell back
=======  ============  ===========================================  ======================================

Event numbers count events accepted at the jet port, starting from 0 after
each core reset, and wrap from 2047 to 0.

Events
------

An event is one or more jet words, the last of which has ``last`` set. The
first word accepted after a core reset starts event 0, so a jet source must
restart at an event boundary after it sees a core reset. Only the first 16
words of an event are considered. Later words, up to and including the one
with ``last``, are consumed and counted in the status register
``DROPPED_WORDS``.

For each event the request port carries the requests of all eight layers
followed by exactly one trailer word. An event that requests nothing gives the
trailer alone. Within a layer, requests leave in ascending module order. The
order between layers is free. A module is requested at most once per layer and
event, however many rectangles it overlaps. Events leave in the order in which
they arrived. If the core is reset, an event in flight may have been cut short
without its trailer, and the receiver must discard an event that has no
trailer.

Jet selection
-------------

Jet selection keeps the four highest-pT valid jets among the first 16 words of
an event. Its specification is the sorting abstraction of the reference
*Sorting Abstraction for Sorter Equivalence* (section "Sorting Abstraction"),
with the word's position in the event as the index, ``pt`` as the key, and
``pt != 0`` as the validity mask. With N = 16 inputs and n = 4 outputs:

* Range: every selected jet is one of the first 16 words of the event.
* Uniqueness: no word is selected twice.
* Validity: if the event has m valid jets, the first min(m, 4) outputs are
  valid and the jet count is min(m, 4).
* Ordering: outputs are sorted by descending ``pt``, and no unselected valid
  jet has a higher ``pt`` than a selected one.
* Stability: on equal ``pt`` the earlier word comes first, and an earlier word
  is kept in preference to a later one.

Each valid jet is inserted into a sorted list of four in the cycle that
selection takes it, so one word passes per cycle. These five properties are
proved on ``jet_select`` (``make formal``) and simulated at the top level.

The jet port is a register with one skid entry (``jet_input``), built like the
request port but mirrored. ``jet_valid`` and ``jet_data`` load only the port
register through its enable, the skid entry's valid bit and the register that
drives ``jet_ready``. Selection reads the older held word a cycle after the
port has taken it. ``jet_ready`` is high whenever the skid entry is empty.
When selection stops taking words, the held word moves to the skid entry as
the next word arrives. ``jet_ready`` is low exactly while the skid entry is
full, from the edge that fills it. We keep
the pins off the insertion logic because in run ``backend-pass4`` the path
from ``jet_data`` through the pT compare to the working list had only 0.23 ns
of slack at ss, and the late kit update's extra capacitance on met1 to met3
would have used that up.

Jet dispatch
------------

For each selected jet the radius ``r`` is looked up in the 32-entry pT table,
indexed by ``min(pt >> 4, 31)``. Dispatch then sends one jet-bus word east:
the event number, the jet count (0 to 4) and the ``eta``, ``phi`` and ``r``
of each jet, in selection order. Each tile has a two-entry jet queue and
returns a credit when it frees an entry, and dispatch sends a word only when
every tile holds a credit. No ready signal spans the strip. The jet bus passes
one register slice in each tile.

Cone cover
----------

For each jet and layer the cover forms an ellipse with half-widths ``a`` in
eta and ``b`` in phi:

.. code-block:: none

   a = min(r + w, 255)     w: the layer's eta widening
   b = r

A grid cell at offset ``x`` in eta and ``y`` in phi from the jet centre is
inside the cone when ``|x| <= a``, ``|y| <= b`` and
``x*x*b*b + y*y*a*a <= a*a*b*b``. Phi offsets are counted modulo 256, so a
cell is inside if any of its phi offsets ``y`` is. With a radius of 0 and no
widening, the cone is the centre cell alone.

The cone is covered by three rectangles, all clipped to eta 0 to 255:

=========  ==========================================  ===========================================
Band       Eta                                         Phi (modulo 256)
=========  ==========================================  ===========================================
Middle     ``eta - a`` to ``eta + a``                  ``phi - h`` to ``phi + h``
Upper      ``eta - a2`` to ``eta + a2``                ``phi + h + 1`` to ``phi + b``
Lower      ``eta - a2`` to ``eta + a2``                ``phi - b`` to ``phi - h - 1``
=========  ==========================================  ===========================================

with ``h = b >> 1`` and ``a2 = a - (a >> 3)``. The upper and lower bands are
empty when ``b`` is 0. The middle band covers every inside cell with
``|y| <= h``. A cell with ``|y| > h`` has ``|y| > b/2``, so its ``|x|`` is
below ``0.866 a``, which ``a2 >= 0.875 a`` covers. Every band spans at most
255 cells in phi (the middle band) or 128 (the others), so no band covers the
whole ring, and all arithmetic uses the unclamped radius.

For example, a jet at phi 0 with ``r`` = 200 gives a middle band from 156 to
100 (wrapping), an upper band from 101 to 200 and a lower band from 56 to 155.
A module at phi 128 and the jet's eta is inside the upper band.

The jet's bounding box, used only by the fallback, spans ``eta - a`` to
``eta + a`` (clipped) and ``phi - b`` to ``phi + b``. When ``2b + 1 >= 256``
the box covers the full ring, phi 0 to 255, and does not wrap.

The cover passes an explicit wrap flag and an empty flag with each band,
since ``phi_lo > phi_hi`` alone cannot tell a wrapping range from an empty
one.

Wrap splitter
-------------

A band whose unwrapped phi range crosses 255 or 0 is cut into two rectangles:
first ``phi_lo`` to 255, then 0 to ``phi_hi``. Other bands pass unchanged and
empty bands are dropped. The rectangles of a layer reach the merge engine in
this order: for each jet in selection order, the middle, upper and lower
bands, each cut as above.

Merge engine
------------

Each tile has one merge engine, which builds the list of its even layer and
then of its odd layer for each event. A layer's working list holds up to
``RECTS`` rectangles, each with a valid bit. Beside it the engine keeps a
piece stack of 8 rectangles and one current rectangle.

The engine works in steps of one cycle. In each step it takes a candidate
rectangle ``C``: the current rectangle if there is one, else the top of the
piece stack, else the next rectangle from the cover. It compares ``C`` with
every valid held rectangle ``H`` in the same cycle and then acts on the first
rule that applies:

1. **Contained.** If some ``H`` contains ``C``, ``C`` is dropped.
2. **Covered entries.** Every ``H`` that ``C`` contains is freed in this step,
   and the remaining rules ignore it.
3. **Join.** If some ``H`` has the same eta bounds as ``C`` and a phi range
   that overlaps or abuts it, or the same phi bounds and an eta range that
   overlaps or abuts it, the lowest-numbered such ``H`` is freed and its union
   with ``C`` becomes the current rectangle.
4. **Cut.** If some ``H`` overlaps ``C``, take the lowest-numbered one. One
   piece of ``C`` outside ``H`` is pushed on the piece stack and the rest
   becomes the current rectangle. The piece is the first that exists of: the
   part below ``H`` in eta (``eta_hi`` = ``H.eta_lo - 1``), the part above it
   in eta, the part below it in phi, the part above it in phi.
5. **Write.** Otherwise ``C`` is written into the lowest-numbered free entry,
   counting entries freed in this step.

All tests are plain integer comparisons, not cyclic. Two halves of a
rectangle split at ±π therefore never join again, which the scan's plain
overlap test needs. A union or remainder is compared again in the next cycle,
so the update that makes it also makes everything its comparison needs (for
example its bounds plus and minus one), and held entries store such values
beside their bounds.

The candidate has a register of its own, loaded in every cycle with the
candidate of the next step: the union or remainder that the step has just made,
the stack top left after its pop, or the splitter's next rectangle. The
splitter offers the value its own register takes at that edge, so both hold
the same rectangle. The comparators therefore start from flops and not from a
three-way source multiplexer, and the choice between union and remainder is
made only in front of the candidate register.

At the start of each layer the engine empties the working list and the piece
stack and clears its step count and overflow flag. A layer is finished when it
has no current rectangle, an empty stack and no rectangle left from the cover. Outside overflow its list is disjoint, has at
most ``RECTS`` entries and covers exactly the union of the cover's
rectangles, because every rule keeps the union of the list, the stack, the
current rectangle and the remaining input unchanged.

**Overflow.** A layer overflows when rule 5 finds no free entry, when rule 4
finds the stack holding 8 pieces, or when it would need a 57th step. The
engine then empties the layer's list and stack and writes the bounding boxes
of the event's jets for that layer instead, after the wrap split, in jet order
with the ``phi_lo`` to 255 part first. That is at most 8 rectangles, so it
fits at ``RECTS`` = 8. Every request of that layer in that event carries
``overflow``, and the trailer has the layer's bit set. An overflowed list need
not be disjoint.

Steps are counted per layer, so the count of steps and the overflow decision
depend only on the event and the layer constants, never on stalls.

The engine has one working list, which it uses for both of its layers, and
each layer has a scan list that its scan unit reads. When the engine has
finished a layer and the scan unit has finished its previous event, the
working list is copied into the scan list in one cycle, with the event number
and the overflow flag. The engine starts its next layer only after that copy.
A single working list keeps a layer multiplexer out of the one-cycle merge
step, where it cost about 5 ns after placement (run record ``place-rects8``).
The engine frees the tile's jet-queue entry, and returns its credit, when both
layers of the event are finished.

Scan units and hit maps
-----------------------

Each layer has a scan unit and an SRAM of 256 module words. A scan reads
module ``2i`` on port 0 and module ``2i+1`` on port 1 for ``i`` = 0 to 127, so
it takes 128 cycles plus its pipeline. A module hits when its index is below
the layer's ``MODULE_COUNT`` and it overlaps at least one valid rectangle of
the scan list:

* eta: ``m.eta_lo <= r.eta_hi`` and ``r.eta_lo <= m.eta_hi``, with
  ``m.eta_lo <= m.eta_hi``;
* phi, for a plain module: ``m.phi_lo <= r.phi_hi`` and
  ``r.phi_lo <= m.phi_hi``;
* phi, for a wrapping module (``m.phi_lo > m.phi_hi``):
  ``r.phi_hi >= m.phi_lo`` or ``r.phi_lo <= m.phi_hi``.

Words at and above ``MODULE_COUNT`` may hold anything and never cause a
request. The scan always reads all 256 words, so it always takes the same
number of cycles.

Hits go into the layer's 256-bit hit map, one bit per module, so the scan
never waits for the request port. The station drains the map in ascending
module order. Two rules keep every hit:

* The drain of event n starts during scan n and passes only modules whose
  results scan n has written.
* Scan n+1 may write a module only after the drain of event n in that layer
  has passed it. A drain that has not started has passed none. The scan unit
  checks this before it issues the read of a module pair, so no hit in flight
  is ever lost.

So at most two events of a layer are between its scan and its drain, and a
scan two events ahead always waits. The scan unit keeps the event number and
overflow flag of both events in its map beside the map, so the drain of an
event labels its requests with that event's own number and flag even after the
next event's list has been copied in. The drain finds the next hit fast enough
to send one request per cycle, and crosses a stretch of 16 modules without a
hit in one cycle, so 96 hits of one layer leave within one scan period.

An APB access to a module table takes port 0 for one cycle, and the scan unit
leaves both ports idle in that cycle, so a write and a read of the same word
never meet.

Request chain
-------------

The request chain runs west to east through the four stations to the request
output. Each station passes the words of its current event from upstream and
from its two hit maps in round-robin order. It emits one end token for the
event, carrying the overflow flags of all layers up to it, only after it has
taken the end token from upstream and finished both local maps. Words of the
next event wait until then, so events leave in order. Station 0 has no
upstream and starts each event with an empty set of flags.

The request output turns the end token into the trailer word and drives
``req_valid`` and ``req_data`` under ``req_ready``. It holds the port register
and one skid entry, and the chain is ready whenever the skid entry is empty,
so ``req_ready`` never reaches the chain in the same cycle.

``req_ready`` loads only registers at the east pins: ``req_valid``,
``req_data``, the skid entry and one register that records the transfer. The
pulses for ``REQUEST_COUNT`` and ``OVERFLOW_EVENTS`` are decoded a cycle later
from that register and from a copy of the sent word's trailer and overflow
bits. We keep the pin out of the pulse registers because the placer pulls them
toward the counters in the west block, and the path from the pin would then
cross the whole core. A counter includes a word from the third ``clk`` edge
after the edge that transfers it.

Throughput
----------

The event interval is set by the slowest stage, with the stages decoupled by
the jet queues, the scan lists and the hit maps.

====================================  ===========================================
Stage                                 Worst case per event
====================================  ===========================================
Jet input and selection               16 cycles
Dispatch                              one jet-bus word
Cover and merge, per tile             56 steps and 8 box writes per layer, about 146 for both
Scan, per layer                       128 cycles and about 6 of pipeline
Request output                        up to 96 requests and the trailer, one a cycle
====================================  ===========================================

The interval depends on how the hits of successive events fall. Events that
all place their hits the same way and do not fall back run at about 133
cycles, set by the scan. A stream that changes the placement from one event to
the next runs slower, and the worst found, the workload's three placements one
event each in turn, takes about 153 cycles, or 154 with back-to-back APB reads
of module words. That leaves about 6 cycles of margin against the 160 that are
required.

Because the engine waits for each scan unit to take its list, a tile needs the
time of its two layers' merges, including the two copies, or one scan period if
that is longer, per event. Two layers that both overflow at the step cap take
about 148 cycles with the cover's refill and restart cycles and the copies, so
the merge and not the scan then sets the interval.

The testbench's workload run offers events back to back with ``req_ready``
high, discards the first 8 accepted events and prints ``FIGURE event_cycles
N``, the mean interval between accepted events over the next 32 or more. Its
events have four jets and 96 requests in the three placements: all in one
layer at the lowest modules, all in one layer at the highest modules, and 12 in
every layer on the same modules. They come in blocks of four events of one
placement, so the run measures the first figure above and not the worst
stream. A second sustained run offers events in which every layer overflows at
the step cap and prints the same figure for them.

Memories
--------

Each layer's module table is a ``sky130_sram_1kbyte_1rw1r_32x256_8`` macro
(479.78 by 397.5 um) behind the ``sram_256x32`` wrapper. Port 0 (read-write)
serves scan reads of even modules and APB accesses, port 1 (read-only) serves
odd modules. The macro's read data arrives after the falling edge of the
clock, so each data output goes straight into a register next to the pins
with no logic in between, and that register has half a cycle.

The macro has a typical-corner timing view only. It is timed at every corner
with that view and a 10% derate, so every figure that rests on it is an
estimate. Its address and mask pins carry a 0.04 ns transition limit that no
cell meets. The flow uses a copy of the view without it and the constraints
set their own limit on those pins. For power and IR drop each SRAM is
modelled at 6 mW on top of the power that its own view gives, which makes the
IR check stricter than required.

Clocks, resets and modes
------------------------

============  ===========  ===========  ===============  ============================================
Clock         Port         ``func``     ``shift``        Contents
============  ===========  ===========  ===============  ============================================
``clk``       ``clk``      12.5 ns      50 ns            Everything but the APB slave
``pclk``      ``pclk``     40 ns        50 ns            APB slave and the source side of the handshake
============  ===========  ===========  ===============  ============================================

The two clocks are asynchronous. They meet only in the APB handshake and in a
synchronized copy of the core's reset state. The bridge holds the address,
direction and write data in registers and raises a request level. The core
synchronizes the request with two flip-flops, performs the access, holds the
read data and raises an acknowledge level, which the bridge synchronizes in
turn. The held values are stable for the whole time they are sampled.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
assert asynchronously and release through a two-stage reset synchronizer. A
reset of one domain alone leaves the other running.

While the core is in reset:

* ``jet_ready`` and ``req_valid`` are low, and every event in flight is lost;
* the event number and the status counters return to 0;
* an APB access completes at once with ``pslverr`` and has no effect;
* the module tables, the pT table and the layer constants keep their contents.

After its reset the core ignores a handshake request until it has seen the
request low, so a transfer started before the reset never runs after it. Only
the request and acknowledge levels are reset. The held address, write data and
read data are not, so a reset of one side never changes what the other side is
sampling. A write that overlaps a core reset may or may not have taken effect,
and its response is ``pslverr``. The one exception is a core reset that starts
in the last three ``pclk`` cycles before the response, when the acknowledge is
already in the bridge's synchronizer. The core has then performed the access,
and the response is OKAY.

While ``presetn`` is asserted, ``pready`` and ``pslverr`` are low and no
transfer completes. A transfer that was in progress is abandoned. If the core
had already performed it, it has taken effect. A transfer whose setup phase
falls in the two cycles in which the bridge's reset releases is held in wait
states until the bridge can take it.

Both reset synchronizers have two stages, and the port outputs are registered
behind them. After ``rst_n`` is released, ``jet_ready`` and ``req_valid`` stay
low until after the third rising edge of ``clk``. After ``presetn`` is
released, ``pready`` stays low until after the third rising edge of ``pclk``.

Each reset must be held for at least 160 ns, four ``pclk`` periods and twelve
``clk`` periods, whichever is longest. That covers the two-stage
synchronizers, the core's reset state reaching the bridge, and the request
level being seen low by the core, in every ratio of the two clocks.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are 1, the reset synchronizers are bypassed, every clock gate is
open and both clocks run at 20 MHz. All flip-flops except the synchronizers'
first stages are scan flip-flops. Clock gates are ``sky130_fd_sc_hd__sdlclkp``
cells behind ``clock_gate`` on the working lists, the scan lists, the jet
queues and the configuration registers. Eight ``clk`` chains of equal length
are stitched by location along the strip, and one ``pclk`` chain serves the
APB bridge.

Floorplan
---------

The core area is the synthesized cell area plus the eight macros, divided by
0.45, at an aspect ratio of 6:1. Each flip-flop counts at the area of the scan
flip-flop that replaces it in the floorplan, so placement starts at 45%. The
frozen netlist has 702,859 um2 of cells at their scan area and the SRAMs take
1,525,700 um2, so the core needs 4,952,353 um2. At 6:1 that is 334 rows
(908.48 um) by 11,851 sites (5,451.46 um). With 10.12 um margins on the short
edges and 10.88 um on the long ones the die is 5,471.70 by 930.24 um, or
5,089,994 um2. These numbers are fixed in the floorplan script, so a later
netlist change moves neither the outline, the pins nor the macros. The eight SRAMs stand in one row along the
north edge of the core, in layer order from west to east, unrotated, so port 0
faces the logic below. About 45 um are left above the row for port 1's read
registers and the clock and control pins, and 60 um between neighbouring
macros for their side pins. Below the row a band of about 400 um holds the
logic.

==================  ======================================  ===============================================
Region              Width (um)                              Contents
==================  ======================================  ===============================================
West block          what is left, at least 450              Pins, APB bridge, configuration, selection, dispatch
Tiles 0 to 3        1,080 each                              Two SRAMs, the merge engine below them, each scan
                                                            unit below its SRAM, the station at the east side
East end            180                                     Request output and pins
==================  ======================================  ===============================================

The tiles are placed from the east end, so the west block takes what the
computed core width leaves. The jet bus, the configuration bus and the request
chain run along the band with one register slice in each tile. Channels
between macros get soft placement blockages and macros get a halo.

Power grid
----------

The grid has met1 rails, met4 vertical straps and met5 horizontal straps on
the pitch and offset of the chip's grid, counted from the die origin, so the
chip's straps continue across the block. The met5 straps cross the SRAMs and
connect to their met4 rings. Signals use met1 to met4. For static IR drop the
grid is fed only where straps meet the die edge, and the drop on each rail
must stay within 3% of the supply.

Clock tree
----------

The clock enters on the west edge and must reach about ten thousand flip-flops
and sixteen SRAM clock pins along 5 mm. A single trunk from the west would
clock the east end several nanoseconds after the west and break the port
registers' skew limit, so we build a balanced tree. A buffered trunk runs from
the pin to the middle of the strip, splits into two branches to the quarter
points, and again into four and eight, so every tap sees the same trunk
length. Each tap feeds a local tree for one eighth of the strip, and the SRAM
clock pins hang on those register trees. The west block and the east end take
taps of the same latency. Each clock gate drives at most 10 registers within
60 um, copied as often as needed, so no gate needs a tree of its own. Each SRAM
clock pin gets a buffer of its own at the depth of the registers.

The tree builder balances its local trees only roughly. It hangs the clock
gates on a tree of their own and gives the registers another, and in run
``backend-pass4`` the sinks of one tap's region arrived up to 2 ns apart at
ss. We therefore even out the leaves after the tree is built. Every net that
drives only clock pins is a leaf, and each leaf earlier than the target gets a
chain of clock delay cells (``clkdlybuf4s50``, ``clkdlybuf4s25``, ``clkbuf_4``)
in front of its driver. The target is the 97th percentile of the leaves' mean
arrivals. The registers on the jet and request ports are evened out last,
since the port budgets count from their mean arrival.

The skew targets follow from the setup budget. With 5% OCV on each side, every
nanosecond of clock path that two registers do not share costs about 0.1 ns
of setup, and skew against a path costs its full amount. The merge step has
no pipeline slack and its registers lie in one tile. A tile (1,080 um) is
wider than a tap's eighth of the strip (681 um), so every tile takes sinks from
two taps, and the merge step of tile 1 once crossed from tap 3 to tap 2. We
therefore allow 0.5 ns of skew at ss among the sinks of one tile, and the same
inside the west block and the east end. Paths between tiles are the register
slices of the jet bus, the configuration bus and the request chain, which
have several nanoseconds of slack, so 1.0 ns across all of ``clk`` is enough
there. The own clock check
holds the final layout to both at every corner. The insertion delay is the
trunk's (about 6 ns at ss) plus the local tree and the balancing stages, and
the port budgets count from the mean arrival, so it costs no budget.

The trunk uses met3 and met4 with double width and spacing, and the whole tree
uses clock buffers of drive 8 or less.

Late kit update
---------------

After the frozen design closes, a kit update bans the ``dlygate4sd`` and
``dlymetal6s`` families and every logic cell of drive 12 or 16, and raises
met1 to met3 wire capacitance by 10% in the placement RC and in extraction. It
is taken by an ECO on the routed database with under 5% of the standard cells
changed and no macro or pin moved. The frozen flow already treats the banned
cells as don't-use from synthesis on, and keeps setup margin for the higher
capacitance.
