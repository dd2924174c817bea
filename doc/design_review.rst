Design review
=============

The plan was reviewed against the statement of work before design work began,
by reading both side by side and working concrete cases through them. A
second reading of the plan later added the cases S1 to S5. Each row gives the
failing case, its severity, what the plan now says, and the test or run that
covers it. Test names are the testbench runs (``+test=...``), the model's
tests (``model/test_model.py``) and the records in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - 96 requests in one layer pass through an 8-entry FIFO that drains one
       word a cycle, so the scan stalls and an event takes about 172 cycles.
       Twelve hits in every layer is worse through the round-robin shares.
     - Each layer writes its hits into a 256-bit hit map and the scan never
       waits for the port. The drain follows in module order.
     - ``+test=workload`` with the three clustered placements,
       ``FIGURE event_cycles`` at most 160
   * - R2
     - medium
     - A mean over 32 events from a cold start counts events taken into empty
       queues, so a steady 174-cycle interval reads about 150.
     - The workload discards 8 warm-up events and averages the next 32 or
       more.
     - ``+test=workload``
   * - R3
     - medium
     - A cyclic join rebuilds a wrapping rectangle from the two halves of a
       jet near phi 0, which the scan's plain test then misses.
     - Merge tests are plain. The model checks that each list has exactly the
       cover's union.
     - ``test_model`` union test, ``+test=edges`` jets at phi 0, 1, 254, 255
   * - R4
     - medium
     - A stall on a full FIFO comes too late for reads already in flight, so
       hits are dropped.
     - Superseded by R1. The scan checks the drain position before it issues
       a read.
     - ``+test=dense`` with ``req_ready`` low for a long stretch
   * - R5
     - medium
     - Below 12 rectangles a four-jet event usually falls back to bounding
       boxes.
     - ``RECTS`` is set from the measured cell count within 8 to 16. The model
       reports the fallback rate, and the specification states it.
     - ``model/fallback_rate.py``, ``+test=edges`` overflow cases
   * - R6
     - medium
     - A radius of 200 at phi 0 gives a box that leaves out the jet's own
       column after the modulo, and an empty band reads as a full ring.
     - Phi ranges are computed from the unclamped radius. A box of 256 cells
       or more is the full ring. The cover passes explicit wrap and empty
       flags.
     - ``+test=edges`` radii 0, 127, 255 and 200 at phi 0 and 255
   * - R7
     - medium
     - A core reset after a table write but before the response answers
       ``pslverr`` for a write that took effect, and an APB reset during the
       core's sampling could change the held data.
     - Only the request and acknowledge levels are reset. A write that
       overlaps a core reset may or may not take effect and answers
       ``pslverr``.
     - ``+test=resets`` (each reset alone and both together at 160 ns),
       ``+test=reset_sweep`` (a reset in every cycle of a transfer)
   * - R8
     - low
     - A layer overflows but no module hits, so no word carries the flag.
     - Every event ends with a trailer that carries the flag of each layer.
     - ``+test=edges`` overflowed layer with no hit
   * - R9
     - medium
     - The size check's ceiling of 76,000 cells is twice the planned size.
     - None in the limits. The project reports its own count against 38,000.
     - Synthesis records in runs/, size row of the README
   * - R10
     - medium
     - Hold repair with delay cells and drive-12 or 16 buffers could need more
       ECO swaps than 5% of the cells.
     - The banned families are don't-use from synthesis on, and every routed
       run counts them.
     - Banned-cell count in each run record
   * - R11
     - low
     - Fixed x positions that add up to 5,150 um put macros outside a
       5,008 um core.
     - Tiles are placed from the east end and the west block takes the rest.
     - Floorplan check in CI
   * - R12
     - low
     - The 6 mW SRAM model is added to the view's own power, so each SRAM
       counts for more than 6 mW.
     - None. The IR check is stricter than required, never kinder.
     - Sign-off power and IR checks
   * - R13
     - low
     - A union or remainder cannot be prepared a cycle ahead, so the merge step
       must make everything its next comparison needs.
     - The update makes the bounds plus and minus one, and held entries store
       them.
     - Placed timing of the merge step at the slow corner (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - With ``req_ready`` low, a scan two events ahead passes a check made
       only against the station's current event and overwrites hits that were
       never drained.
     - The check is per layer against the event held in the map. Scan n+1
       writes a module only after the drain of event n passed it, and a drain
       that has not started has passed none.
     - ``+test=dense``
   * - S2
     - high
     - A drain that starts only after its own scan ends holds the next scan
       back, and 96 hits at modules 0 to 95 give about 180 cycles per event.
     - The drain starts during its own event's scan and passes only modules
       whose results are written.
     - ``+test=workload``
   * - S3
     - medium
     - Words above a layer's module count hold power-up data and cause
       requests for modules that do not exist.
     - ``MODULE_COUNT`` is 9 bits, 0 to 256, and hits at or above it are
       suppressed. The scan length is unchanged.
     - ``+test=random`` (unused words not written, random in gate
       simulation), ``+test=apb`` (counts of 0, half, random and 257 to 511)
   * - S4
     - medium
     - A core reset in mid-event leaves the event boundary of the jet stream
       undefined.
     - The first word after a core reset starts event 0, the source restarts
       at an event boundary, and the receiver discards an event without a
       trailer.
     - ``+test=resets`` (core reset in mid-event, events restart at 0)
   * - S5
     - medium
     - A phi half-width clamped at 127 can never reach the full ring, and a
       module at phi 128 of a jet at phi 0 with radius 200 is missed.
     - The ellipse and its phi ranges use the unclamped radius. A range of 256
       cells or more becomes 0 to 255, also for the box.
     - ``test_model`` cover test, ``+test=edges`` radius 200 at phi 0

Change review
-------------

The merge engine was changed to build both of its layers in one working list
(run record ``place-rects8``), and the plan was read again for that change and
for the size decision, by working event sequences through it cycle by cycle.
No case broke the required rate, deadlocked the engine, or lost or duplicated a
list. The rows give what the reading found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The drain of event n can run past the copy of event n+1's list, so
       requests of n would carry n+1's overflow flag and event number if those
       were read from the scan list.
     - The scan unit keeps the number and flag of both events in its map, and
       the specification now says so.
     - ``+test=random`` and ``+test=dense`` (every word's event and flag)
   * - C2
     - low
     - Nothing said that the shared list is emptied between layers, so a full
       even list would overflow every odd layer.
     - The engine empties the list and stack and clears its step count and flag
       at the start of every layer.
     - ``+test=random``, ``+test=joins``
   * - C3
     - medium
     - The throughput section named the scan as the limit although two layers
       overflowing at the step cap take about 148 cycles, and the workload run
       never falls back, so it cannot see that case.
     - The section now gives the merge as the limit in that case, and a second
       sustained run offers events that overflow at the step cap in every layer.
     - ``+test=overflow_load`` (148 cycles per event)
   * - C4
     - high
     - ``RECTS`` = 8 is 67% above the planned 38,000 cells and raises the
       fallback rate of the workload mix from 9.4% to 69% per layer, so nearly
       every such event carries a fallback flag.
     - None in the design. The plan's sizing rule sets ``RECTS`` to the value
       nearest the planned size, and the specification states the corrected
       size and the fallback rates so that the choice can be revisited.
     - Size section of the specification, ``model/fallback_rate.py``

Closure review
--------------

The changes made after the RTL freeze for timing closure were reviewed the same
way: the jet port register and the request port's registered transfer, the
buffer trees of ``scan_en`` and the core reset with ``scan_en`` timed in
shift, the balancing of the clock leaves, and later the ECO's resizing of
leaf delay stages (C10). The jet port and the request
port were simulated alone (200,000 random cycles with stalls on both sides,
resets in mid-transfer), and order, handshake and reset behaviour held. The
new clock cells contain no cell that the late kit update bans.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C5
     - high
     - In shift, the ``clk`` copy of ``scan_en`` reaches ``scan_out[8]``
       against ``pclk``'s 20 ns output budget, counted from the other clock's
       mean arrival, and misses by about 6 ns.
     - Each shift clock's flops and ports are timed only against ``scan_en``'s
       budget on that clock, with the reason in the shift constraints.
     - Shift setup at ss in sign-off, ``scan_out[8]`` +2.37 ns at global route
       of run ``backend-pass5``
   * - C6
     - medium
     - A tile (1,080 um) is wider than a tap's region (681 um), so the 0.5 ns
       target per tap region left merge-step pairs across a region boundary to
       the 1.0 ns target.
     - The 0.5 ns target holds within each tile, the west block and the east
       end, and the specification derives it that way.
     - Own clock check of run ``backend-pass5``
   * - C7
     - low
     - ``EVENT_COUNT`` was defined at the jet port, but it counts at
       selection, which can now lag the port by two words while stalled.
     - The interface says where the counters count and by how much they can
       trail.
     - ``+test=dense`` (counters after the stream drains)
   * - C8
     - low
     - The specification said ``jet_ready`` falls at the edge after the skid
       entry fills, but it falls at that edge.
     - The text now says that ``jet_ready`` is low exactly while the skid entry
       is full.
     - Jet-port stall patterns of the bench
   * - C9
     - low
     - The shift constraints said that ``test_mode`` opens the clock gates,
       which ``scan_en`` does.
     - Comment corrected.
     - Reading only
   * - C10
     - medium
     - The ECO's leaf delay step (record ``clock-stages``) makes a capture
       leaf later or a launch leaf earlier to close a setup path. That can
       break hold on the paths into the later leaf, setup on the paths out of
       it, or the per-tile skew target, and a stage size the kit update bans
       would stop the ECO'd design.
     - Each trial is kept only if the worst setup slack of the whole design
       rises and the worst hold slack, ss and ff, stays at 0.05 ns or above;
       the sizes tried are those that neither the flow's nor the kit's
       don't-use list names (no ``clkbuf_16``). The per-tile skew is not a
       criterion of the step, and the own clock check measures it; in a
       pass with the skew trim (record ``skew-trim``, passes not taken) a
       trial is also kept only if no region's skew rises over the trim's
       target or its value before.
     - Run ``eco-stages2`` (3 stages, +0.010 ns at ss, hold +0.051 ns),
       sign-off hold at every corner, own clock check

The late kit update's ECO (record ``kit-eco``) changes neither the
architecture nor the floorplan: it resizes and adds standard cells on the
routed database of the frozen design, and its own checks hold the outline,
the macros, the pins and the abstract to the frozen design's
(``check-eco-fixed``, ``check-eco-lef``), so it adds no row. Its leaf delay
step is row C10, applied at the kit update's capacitance with the kit
update's don't-use list: its three passes (runs ``kit-eco-moves``,
``kit-eco-pass2`` and ``kit-eco-pass3``) resized 6 stages, and the ECO'd
design signs off with hold +0.058 ns.
