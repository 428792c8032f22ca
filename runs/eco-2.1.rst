.. ===========================================================================
.. eco-2.1.rst - metal-only ECO of the routed 2.0 top for release 2.1
.. ===========================================================================

=====================================
eco21: Identity ECO of the 2.0 Top
=====================================

Release 2.1 changes the ID register to 0x4A4D0201 and IDCODE to 0x24A4D001
(Jacinth-MLS Interface, section 5.4) by metal alone on the routed 2.0 top.
The change is the patch ``eco/2.1/rtl.patch`` of main's RTL, and
``make eco21`` makes it as a scripted stage:

1. ``make all`` builds release 2.0 from RTL. ``make eco21-start`` checks the
   netlists and DEFs of both levels against ``eco/2.1/start.sha256`` and
   copies the 2.0 top's DEF and the 2.0 slice's netlist aside as the
   ``[frozen]`` starts of the sign-off.
2. The patched RTL is synthesized as the top is (``make eco21-synth``).
3. ``flow/common/eco_spares.py`` simulates the 2.0 and the patched
   netlists on shared register values, 4,096 patterns, half of them with
   an ID read and a Capture-DR under IDCODE seeded, and finds the
   registers whose next state changes, the nets of the routed top that
   carry each change and the input pins where it may enter.
4. ``flow/common/eco_metal.tcl`` works on a copy of the routed 2.0 top
   (``6_1_fill.odb``, after 2.0's hold ECO). Where the change can be made by
   tying a pin low, it takes the nearest spare group's tie net. Otherwise
   the pin with the most setup slack on the start's extracted wires takes
   the nearest unused spare XOR of its old net and the change. The touched
   nets lose their wires and are routed again (incremental global route,
   detailed route), and the script fails if any cell differs from the start
   in name, master, place, orientation or status. The flow's final report
   and GDS stages follow.

1 Start
=======

The start is the routed top that ``make all`` builds from the 2.0 RTL. Its
netlists and DEFs are bit for bit those of release 2.0's release run
rel20-01, as ``eco/2.1/start.sha256`` records and make checks:

=========================== ============================================
File                        sha256 (first 12 digits)
=========================== ============================================
jacinth_mls final.def       ``8a2729cbc184``
jacinth_mls final.v         ``0714eee1fca1``
mls_slice final.def         ``9133be295249``
mls_slice final.v           ``5b26bb27b7b9``
=========================== ============================================

2 Changes
=========

Five registers change their next state. The nets and pins that serve them
are given in the following table (run eco21-04, ``make eco21-top``).

============================= ====================== ======================================
Register                      Change                 Made by
============================= ====================== ======================================
u_cfg.cfg_rdata[0]            0 to 1 on an ID read   XOR of ``_29985_`` with ``_30069_``
                                                     into ``_52058_``/C
u_cfg.cfg_rdata[8]            1 to 0 on an ID read   ``_52143_``/C tied low, was
                                                     ``net7704`` (the ID-read term)
u_cfg.cfg_rdata[9]            0 to 1 on an ID read   XOR of ``_30075_`` with ``net7704``
                                                     into ``_52151_``/B
u_tap.dr_shift[28]            1 to 0 on Capture-DR   ``_54512_``/C tied low, was
                                                     ``_32526_`` (Capture-DR under IDCODE)
u_tap.dr_shift[29]            0 to 1 on Capture-DR   XOR of ``_31458_`` with ``_32526_``
                                                     into the register's D
============================= ====================== ======================================

``_30069_`` and its buffered copy ``net7704`` are the 2.0 netlist's own
decode of an accepted ID read. ``_32526_`` is its decode of Capture-DR with
IDCODE selected. The finder took these from the cones of the five
registers and checked each entry pin against the patched netlist's next
state. Only D was open for ``dr_shift[29]``, because every earlier gate
of its cone also feeds the shift path.

The spares used are given in the following table. Distances run from the
spare's centre to the cell it joins and to the driver of the change.

==================== ========= ======================= ============ ==============
Spare                Function  Joins                   To the cell  To the change
==================== ========= ======================= ============ ==============
spare_12_XOR2x1      XOR2      cfg_rdata[0] read term  1.7 um       2.0 um
spare_12_tie         TIELO     cfg_rdata[8] read term  8.4 um       (tie)
spare_44_XOR2x1      XOR2      cfg_rdata[9] read term  9.9 um       9.8 um
spare_24_tie         TIELO     dr_shift[28] capture    3.6 um       (tie)
spare_54_XOR2x1      XOR2      dr_shift[29] D          15.2 um      10.5 um
==================== ========= ======================= ============ ==============

Every function was served by a spare group within 16 um, so the spare plan
needs no change for the next base-layer revision. No spare buffer was
needed for hold.

3 Layout
========

The script's own lines are given below.

.. code-block:: text

   eco: at the start, on extracted wires worst setup 38.36 ps (slow), worst hold 9.68 ps (fast)
   eco: 13 nets to route again
   eco: detailed route ends with 0 violations
   eco: 136575 cells as in the routed start
   eco: after routing, on extracted wires worst setup 38.35 ps (slow), worst hold 9.68 ps (fast)

These slacks are the flow's, with its own constraints. The changed
registers' worst paths in that session were the following:

===================== =============== ===============
Register              Setup (slow)    Hold (fast)
===================== =============== ===============
cfg_rdata[0]          +157.7 ps       +38.3 ps
cfg_rdata[8]          +94.4 ps        +38.7 ps
cfg_rdata[9]          +159.1 ps       +40.7 ps
dr_shift[28]          +792.7 ps       +62.2 ps
dr_shift[29]          +18,415.7 ps    +51.4 ps
===================== =============== ===============

The first trial put the XOR of ``cfg_rdata[9]`` on its D pin with a spare
36 um away, behind the load enable from the slices' ``cfg_done``, and
missed setup by 33.4 ps there. The finder was then extended to list every
pin where the change may enter, and the layout script to choose by slack,
so the XORs of the configuration path now sit on the read-data side of
the load multiplexer.

The sign-off command's ``frozen`` check on this layout, against the 2.0
top's DEF with base layers, ports, pins, pin order, outline and clock tree
kept, reads 0 cells added, removed, resized and moved, and 30 nets
rerouted (the 13 touched nets and the neighbours whose wires the router
moved). The pictures are ``runs/jacinth_mls-2.1.png`` (whole top),
``runs/eco21-cfg.png`` and ``runs/eco21-tap.png`` (the rewired nets
highlighted, other signal wires hidden).

4 Checks of the change
======================

- ``eco_spares.py --check`` on the 2.1 netlist: the next state of all 9,359
  registers equals the patched netlist's on the seeded patterns. On the 2.0
  netlist it reports the five registers above, so the check fails on a bad
  input.
- Development sign-off so-dev-top of ``signoff/jacinth_mls_21.toml`` on this
  layout, all but the checks that read the bench: 20 checks passed
  (``equiv`` proved the netlist equal to the patched RTL's synthesis,
  ``rtl`` matched it with the patched Verilog, ``frozen`` as above). Setup
  +53.5 ps and hold +9.4 ps, as in 2.0.
