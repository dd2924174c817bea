Palpa-RRG interface
===================

Palpa-RRG has a jet input stream and a request output stream on the core clock
``clk``, an APB3 slave on ``pclk``, and scan ports. Both streams use a
valid/ready handshake: a word is transferred in a cycle in which valid and
ready are both high at the rising edge of ``clk``, and valid and data must
stay stable until then. The formats of jet words, request words and module
words are those of the specification (section Data formats).

Ports
-----

===============  ====  =====  ======  =====================================================
Port             Dir   Width  Edge    Description
===============  ====  =====  ======  =====================================================
``clk``          in    1      west    Core clock, 80 MHz
``rst_n``        in    1      west    Core reset, active low, asynchronous assertion
``jet_valid``    in    1      west    Jet word valid
``jet_data``     in    28     west    Jet word
``jet_ready``    out   1      west    Jet word accepted when high with ``jet_valid``
``req_valid``    out   1      east    Request word valid
``req_data``     out   24     east    Request or trailer word
``req_ready``    in    1      east    Request word taken when high with ``req_valid``
``pclk``         in    1      west    APB clock, 25 MHz
``presetn``      in    1      west    APB reset, active low, asynchronous assertion
``psel``         in    1      west    APB select
``penable``      in    1      west    APB enable
``pwrite``       in    1      west    APB direction, 1 for a write
``paddr``        in    14     west    APB byte address
``pwdata``       in    32     west    APB write data
``prdata``       out   32     west    APB read data
``pready``       out   1      west    APB ready
``pslverr``      out   1      west    APB error response
``scan_en``      in    1      west    Scan shift enable, 0 in functional mode
``test_mode``    in    1      west    Test mode, bypasses reset synchronizers, 0 in functional mode
``scan_in``      in    9      west    Chain inputs, 0 to 7 on ``clk``, 8 on ``pclk``
``scan_out``     out   9      east    Chain outputs 0 to 7 on the east edge, 8 on the west edge
===============  ====  =====  ======  =====================================================

``jet_ready`` may fall at any time. ``req_valid`` stays high until its word is
taken. While the core is in reset, ``jet_ready`` and ``req_valid`` are low.

APB
---

The bridge is an APB3 slave with wait states. Every access that reaches the
core takes several wait states, because it crosses to the core clock and back.
An access made while the core is in reset completes without wait states.
``pslverr`` is low in every cycle in which ``pready`` is low.

The core's reset state reaches the bridge through a two-stage synchronizer. An
access whose response comes more than four ``clk`` and four ``pclk`` periods
after ``rst_n`` is asserted answers ``pslverr``, and so does every access until
four ``clk`` and four ``pclk`` periods after ``rst_n`` is released. Inside those
margins either response can occur, as the table of concurrent requests below
says. A new ``module_count`` or ``widen`` value applies to events whose scan or
cover starts after the write's response. ``paddr`` is a byte address of
a 32-bit word, and ``paddr[1:0]`` is ignored. An access to an address that is
not listed below, a write to a read-only register, and any access while the
core is in reset complete with ``pslverr`` high and have no effect. Their read
data is 0. Fields that are not listed read 0 and ignore writes.

=================  ======================  ======  =========================================
Address            Register                Access  Description
=================  ======================  ======  =========================================
0x0000 to 0x1FFF   ``MODULE[L][m]``        RW      Module word of layer ``paddr[12:10]``,
                                                   module ``paddr[9:2]``
0x2000 to 0x207C   ``PT_TABLE[i]``         RW      Radius of pT bin ``i`` = ``paddr[6:2]``
0x2080 to 0x209C   ``LAYER[L]``            RW      Constants of layer ``L`` = ``paddr[4:2]``
0x2100             ``EVENT_COUNT``         RO      Events whose last word jet selection has
                                                   taken
0x2104             ``DROPPED_WORDS``       RO      Jet words after the 16th of their event
0x2108             ``OVERFLOW_EVENTS``     RO      Trailer words sent with ``overflow`` set
0x210C             ``REQUEST_COUNT``       RO      Request words sent, trailers not counted
=================  ======================  ======  =========================================

===================  =======  =================  ===========  ==============================================
Register             Bits     Field              Reset        Description
===================  =======  =================  ===========  ==============================================
``MODULE[L][m]``     [31:0]   module word        none         ``{eta_lo, eta_hi, phi_lo, phi_hi}``
``PT_TABLE[i]``      [7:0]    ``radius``         none         Cone radius for ``min(pt >> 4, 31)`` = ``i``
``LAYER[L]``         [7:0]    ``widen``          none         Eta widening ``w`` of layer ``L``
``LAYER[L]``         [24:16]  ``module_count``   none         Modules at and above it never hit (0 to 256)
``EVENT_COUNT``      [15:0]   count              0            Wraps at 65536
``DROPPED_WORDS``    [15:0]   count              0            Wraps at 65536
``OVERFLOW_EVENTS``  [15:0]   count              0            Wraps at 65536
``REQUEST_COUNT``    [15:0]   count              0            Wraps at 65536
===================  =======  =================  ===========  ==============================================

The tables and layer constants have no reset value. They keep their contents
through a core reset and must be written after power-up before the first
event. A ``module_count`` from 257 to 511 acts as 256. The counters are reset
by the core reset.
``EVENT_COUNT`` and ``DROPPED_WORDS`` count words as jet selection takes
them, so while selection is stalled they can trail the port by the two words
that the jet port holds. ``REQUEST_COUNT`` and ``OVERFLOW_EVENTS`` count a word
from the third rising edge of ``clk`` after the edge that transfers it.

Concurrent requests
-------------------

==============================================  =================================================================
Case                                            Outcome
==============================================  =================================================================
APB write of a module word that a scan reads    The write takes port 0 for one cycle in which the scan leaves both
                                                ports idle. A scan read returns the old or the new word, never a
                                                mix. A read issued after the write's response returns the new word.
APB read of a module word during a scan         Returns the stored word. The scan is delayed by one cycle.
APB write of the pT table or a layer constant   An event uses the value in force when dispatch, the cover or the
while events are in flight                      scan reads it. Which events see the new value is free, so such
                                                writes should be made while the block is idle. An event in flight
                                                may use the old value for some jets, bands or modules and the new
                                                value for others.
APB access while the core is in reset           Completes with ``pslverr``, no effect, read data 0.
APB write that overlaps a core reset            May or may not take effect. The response is ``pslverr``, or OKAY
                                                when the reset starts in the last three ``pclk`` cycles before the
                                                response, after the write has taken effect.
APB access while ``presetn`` is asserted        No transfer completes. ``pready`` and ``pslverr`` are low.
Hits of different layers in one event           Leave in any order between layers, ascending within a layer.
A module inside several rectangles of a layer   One request.
Jet words after the 16th of an event            Consumed, counted in ``DROPPED_WORDS``, and ignored.
Jet words held across a core reset              The first word accepted after the reset starts event 0.
==============================================  =================================================================
