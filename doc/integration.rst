.. ===========================================================================
.. integration.rst - notes for the chip integration of the macro
.. ===========================================================================

=================================
Hornpipe-MUS Integration Notes
=================================

Hornpipe-MUS is delivered as a flat ASAP7 hard macro of 194.832 x 244.080 um.
Four instances are abutted west to east, one for each component carrier,
and the Gram stream passes through all of them. These notes give what the
chip team needs to place, join, clock, test and time the instances. The
figures come from the layout of run R12 and its whole sign-off run S3
unless marked otherwise. The ports and their behaviour are given in the
interface specification (doc/interface.rst).

1 Placement and abutment
========================

The instances stand in one row in orientation R0 at a pitch of 194.832 um,
each one's east edge on the next one's west edge, with their bottom edges
on one line. The stream pins of the west and east edges lie within the
middle band of the macro, alternately on M4 and M6, 0.384 um apart on each
layer. Each of the 261 ``ld_in_X`` pins has its ``ld_out_X`` partner at the
same offset and layer (``ld_in_ready`` pairs with ``ld_out_ready``), so the
abutted pins touch without routing. The pin order is in
views/release_1_0/hornpipe_mus_pins.csv, and it is the same in release 1.1.

The ends of the row are joined as given in the table below.

==================================== ========================================
Pins                                 Connection
==================================== ========================================
First instance, ``ld_in_valid``,     the chip's Gram stream source, which
``ld_in_data``, ``ld_in_carrier``,   sends the 1,040 beats of a round with
``ld_in_first``                      ``ld_in_first`` on each frame's first beat
First instance, ``ld_in_ready``      the stream source's ready input
Last instance, ``ld_out_ready``      tied high, so that forwarded beats drain
Last instance, ``ld_out_valid``,     left unconnected; they carry only beats
``ld_out_data``, ``ld_out_carrier``, of carriers that no instance took
``ld_out_first``
==================================== ========================================

Each instance is programmed with its own CARRIER (0 to 3) before ENABLE is
set. The AHB-Lite pins lie on M5 at the center of the north edge. The
result stream lies on M5 west of the center of the south edge, and the
clock, reset and scan pins east of it, with clk and hclk in the middle.

1.1 Placement grid
------------------

The signal pins lie on the kit's routing tracks, laid from the macro's
lower-left corner with the offsets of the kit's track script. Each pin is
one wire wide and centred on its track, as given in the table below.

==================== ====== ============== ============== =====================
Pins                 Layer  Track pitch    Pin size (um)  Pin centres (um)
                            (um)
==================== ====== ============== ============== =====================
West and east stream M4     0.048 in y     0.084 x 0.024  y = 0.012 + 0.048 n
West and east stream M6     0.064 in y     0.070 x 0.032  y = 0.016 + 0.064 n
North and south      M5     0.048 in x     0.024 x 0.084  x = 0.012 + 0.048 n
==================== ====== ============== ============== =====================

The chip's tracks are laid alike from the corner of its die, so the pins
of an instance in orientation R0 meet them only where its origin lies a
whole number of track pitches from that corner. That is a multiple of
0.048 um in x for M5, and a multiple of both 0.048 and 0.064 um in y for
M4 and M6, which is 0.192 um. The router finds no access point on a pin
even 6 nm off its track, as the test below shows. The chip's rows should
also end in whole sites (0.054 um) and whole rows (0.270 um) at the
macro's edges. With the chip's core corner on whole sites and rows
from its die corner, the origin of every instance must therefore be a
multiple of 0.432 um in x and 8.64 um in y from the die corner. The
abutment pitch of 194.832 um is 451 steps of 0.432 um, so all four
instances are on the grid when the first one is. Where the chip lays its
tracks with other offsets, the grid moves by the difference. Its M6 offset
must then still exceed its M4 offset by 0.004 um modulo 0.016 um, as the
kit's offsets of 0.012 and 0.016 um do, or no origin puts the pins of both
layers on their tracks.

The supply straps set no condition on the grid. They are given in the
table below.

====== ====== =========== =========== =========================================
Net    Layer  Width (um)  Pitch (um)  Centres (um)
====== ====== =========== =========== =========================================
VSS    M9     1.6         10.8        x = 10.8 + 10.8 n, 17 straps
VDD    M9     1.6         10.8        x = 13.4 + 10.8 n, 17 straps
VSS    M8     0.24        5.4         y = 7.56 + 5.4 n, 44 straps
VDD    M8     0.24        5.4         y = 8.91 + 5.4 n, 44 straps
====== ====== =========== =========== =========================================

The straps end about 2.1 um inside the macro's edges, and the abstract
obstructs M8 and M9 between them and the edges. The chip's grid therefore
cannot continue them into the macro, and joins the M9 straps from the Pad
layer through V9, which it can do wherever a Pad strap crosses them. A
chip M9 pattern could not line up with all four instances in any case,
because the abutment pitch is 18 strap pitches and 0.432 um, so the M9
straps of each instance stand 0.432 um further east in a 10.8 um pattern
than those of its west neighbor.

``make check_abstract_grid`` shows the rule with the router. Its netlist,
written from the abstract by scripts/abstract_grid_netlist.tcl, holds four
instances whose abutted stream pins are joined in pairs, and gives every
outer stream pin and every north and south pin a port of its own at the
die edge in line with the pin. The instances stand at (4.32 + 194.832 k,
8.64) um in a die of 787.968 x 261.36 um, with the kit's tracks and rows
laid from its corner and Pad straps of 2 um at a pitch of 21.6 um across
the row. The pins of each layer are routed alone, so that a pin without an
access point names its layer, and then the whole row. The check passes
only when every route runs to its end without a router violation, every
net is joined by wires or by touching pins, and every M9 strap takes a V9
cut. ``make check_abstract_grid_fails`` moves the row by 0.054 um in x and
2.16 um in y, which keeps it on the sites, the rows and the M4 tracks but
puts the M5 pins 0.006 um and the M6 pins 0.016 um off theirs.

The results on the released abstract of run R12 are given in the table
below, with the pins that each layer's route joined and the figures of the
whole row (four threads).

======================== ====== ====== ====== =========== ========= ======
Placement                M4     M5     M6     Violations  Open nets Time
======================== ====== ====== ====== =========== ========= ======
On the grid              1,048  724    1,040  0           0         8 s
Moved by 0.054, 2.16 um  1,048  0      780    not routed  1,246     4 s
======================== ====== ====== ====== =========== ========= ======

On the moved row the router found no access point on the M5 and M6 pins
and stopped before routing, as the rule predicts, while the M4 pins routed
clean. The 780 M6 pins that it counts as joined are the abutted pairs,
which touch without a wire. The supply part of the test shows only that
the straps can be reached from above. The via arrays that it draws are not
held to the kit's rules.

2 Power
=======

The supply pins are the M8 and M9 straps of VDD and VSS. Signals use M1 to
M7, so M8 and M9 above the macro carry only its own grid, and the chip grid
connects to the M9 straps. With the supplies at the M9 pins and the macro
powers of the specification, the static drop of the macro's own grid is
1.18% on VDD and 1.09% on VSS (run S3), which uses 47% and 44% of the
specification's 2.5% on each rail. The chip's own drop from its bumps to
the M9 pins adds to it, so the chip may spend at most the rest, 1.32% on
VDD and 1.41% on VSS, on its own grid. The worst drop lies at the vector
RAMs of lanes 3 and 2.

3 Clocks
========

clk (909 ps) and hclk (2.5 ns) enter at the center of the south edge and
are asynchronous to each other. Each instance needs its own clk and hclk
pins driven, with at most 100 ps of transition. The insertion delays of
the routed macro at each corner are given in the table below, from the
rising edge at the pin to the register and SRAM clock pins, with no
transition at the pin and the 5% derates of the constraints
(build/hornpipe_mus/views/hornpipe_mus_*_insertion.rpt of R12). The Liberty models carry
the same delays as their clock tree arcs, and the chip's clock tree must
balance the instances' clk pins against its own registers with them.

======= ===== ============================ ============================
Corner  Clock Late min / mean / max (ps)   Early min / mean / max (ps)
======= ===== ============================ ============================
SS      clk   298.4 / 316.6 / 348.2        256.9 / 270.8 / 302.6
SS      hclk  226.0 / 228.0 / 230.2        194.4 / 196.4 / 199.3
TT      clk   231.5 / 242.5 / 265.1        199.5 / 208.1 / 231.0
TT      hclk  174.1 / 176.0 / 178.4        150.7 / 152.3 / 154.7
FF      clk   189.7 / 200.2 / 217.2        163.6 / 172.3 / 189.6
FF      hclk  144.4 / 146.4 / 148.8        125.2 / 126.9 / 129.8
======= ===== ============================ ============================

The port budgets of the macro count from the mean arrival at its registers,
so the chip times a west or east path between neighbors from one
instance's mean to the other's.

4 Resets
========

rst_n (clk domain) and hresetn (hclk domain) are active low and
asynchronous at the pins, and each enters a two-stage synchronizer in its
own domain. The Liberty models time them as ordinary inputs, so the chip's
constraints must bound them as the macro's own constraints do. The bounds
are given in the table below.

============================== ==============================================
Rule                           Bound
============================== ==============================================
Path into the synchronizer     the macro bounds the path from the pin to
                               the first stage to 2 clk periods (rst_n) or
                               2 hclk periods (hresetn) with no hold check,
                               since the first stage may go metastable; the
                               chip bounds its path to the pin alike
rst_n minimum low pulse        5 clk cycles for the port rules of the load
                               and result ports, and 6 clk periods plus 7
                               hclk periods for those of the AHB port
                               (22.95 ns at 1.1 GHz and 22.50 ns at 1.2 GHz,
                               with hclk at 400 MHz)
hresetn minimum low pulse      2 hclk cycles for the port rules
Power-up                       both low together for at least 14 hclk
                               cycles
Clocks                         both running during either reset
AHB during hresetn             ``hready`` held at 1 and ``htrans`` IDLE
============================== ==============================================

At power-up both resets must be low together, because a reset of one
domain alone leaves the other domain's registers as they powered up, and
the core leaves its reset only through the fabric side of the reset
handshake. From any power-up state the handshake settles within 14 hclk
cycles of both resets being low (``make reset_handshake_proof``). With
rst_n alone at power-up, an AHB read request that powers up pending can
hold the core in reset until a fabric reset or an access to core state.

5 Timing at the boundary
========================

The west and east ports are constrained at 65% of the clk period outside
the macro, so that the path from one instance's skid register to its
neighbor's fits one period. With both halves summed on the routed macro,
that path leaves 383.2 ps of its period (``make check_abutted_path``),
before any clock skew between neighbors. The result stream has 50% of the
period outside, and the AHB ports 1.25 ns of hclk. The transitions and
loads over which the timing models hold are given in section 7.3.

6 Scan
======

Full scan has eight chains of SDFHx1 flip-flops, each in one clock domain,
shifted at 10 ns with ``scan_en`` at 1 in both clocks' shift mode. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are given in the
table below.

======= ======= ========= ==================================================
Chains  Clock   Flops     Order
======= ======= ========= ==================================================
0 to 6  clk     2,816 to  by placement, each in a vertical strip of the
                2,820     die, north through the strip's west half and back
                          south through its east half
7       hclk    469       the same over the hclk flops
======= ======= ========= ==================================================

The scan flop has only an inverted output, so each flop passes its bit on
inverted, and a chain of an even length returns its input unchanged. The
order of every chain, flop by flop, is written by the scan stitch stage to
build/hornpipe_mus/scan_chains.txt. No chain ends on a synchronizer's first
stage, and no lockup latch is needed. Clock gates take ``scan_en`` on their
test enable, so every gated branch shifts. ``make scan_shift`` shifts 4,096
bits through every chain of the final netlist.

7 Hand-off views
================

``make views`` writes the views below from the routed layout into
build/hornpipe_mus/views/, and ``make final`` the GDS. Each Liberty model
is written in a session with its own corner's libraries alone, from the
functional constraints without their driving cell, so that the chip's own
drivers take its place.

============================== ==============================================
File                           Contents
============================== ==============================================
final.gds (build folder)       layout, with the kit's cells merged; the SRAM
                               abstracts stay empty
hornpipe_mus.lef               abstract: signal pins on M4, M5 and M6,
                               supply pins on M8 and M9, obstructions
hornpipe_mus_SS.lib, _TT, _FF  timing models at the three corners
hornpipe_mus_SS_insertion.rpt  insertion delay of each clock at SS (and _TT,
                               _FF)
hornpipe_mus_SS.spef           parasitics of the routed layout (and _TT, _FF)
hornpipe_mus.v                 final netlist, without tap and fill cells
hornpipe_mus.sdc               functional constraints of the macro
hornpipe_mus_pins.csv          pin order: name, direction, edge, layer and
                               offset along the edge
============================== ==============================================

Every arc of the three models is held to flat timing of the routed macro
at its corner over the port range of section 7.3. The models leave out the
macro's own exceptions with -through or -to, which are its internal clock
crossings. The SRAMs have typical views only, so the SS and FF models are
estimates where a path touches an SRAM.

7.1 Abstract view
-----------------

The abstract holds every pin with its own shapes and obstructs each layer
that the layout uses over the whole die, apart from the pins. Around each
pin the obstruction of its layer stands back by the spacing that the
layer's rules give for the pin's width, and for a signal pin this
clearance runs out to the die edge, so a wire from outside the edge
reaches the pin. The layers are given in the table below.

=============== =============================== =============================
Layers          Pins                            Obstruction
=============== =============================== =============================
M1 to M3, M7    none                            whole die
M4 and M6       west and east stream pins       whole die less 0.024 um (M4)
                                                and 0.032 um (M6) around each
                                                pin and out to the edge
M5              north and south pins            whole die less 0.024 um
                                                around each pin and out to
                                                the edge
M8              VDD and VSS straps (0.24 um)    whole die less 0.040 um
                                                around each strap
M9              VDD and VSS straps (1.6 um)     whole die less 1.0 um around
                                                each strap
V1 to V8        none                            whole die
Vt implants     none                            whole die
=============== =============================== =============================

A router takes an obstruction for wide metal, which on M4 to M6 needs
0.072 um from the wire on a pin. The obstructions of the pin layers
therefore carry the layer's minimum width as their design-rule width
(DESIGNRULEWIDTH), since the macro's own wires at its edge are of that
width.

``make check_abstract`` reads the LEF back and holds its signal pins to
the sides, layers and west/east pairs of the floorplan check, with the
same procedures. It also checks that VDD and VSS lie on M8 and M9 alone,
that every routing and cut layer from M1 to M9 is obstructed, that no
obstruction reaches into the clearance of a pin, and that obstructions and
clearances together cover the die on every obstructed layer.
``make check_abstract_pairs_fails`` shows the check failing on a copy with
one east pin moved by 1 um, and ``make check_abstract_fails`` on a copy
with V5 unobstructed, the M9 straps of VSS moved to M7 and hsel moved to
M6.

7.2 Released views
------------------

The three Liberty models, the abstract and the pin order are committed in
views/, in a folder for each release, copied there from the views of each
release's final layout (``make spares_release_views`` for release 1.3 and
``make grade_release_views`` for release 2.1 at this commit). Sign-off compares each committed view with the
one just built, and fails on any difference beyond 1% or 0.5 ps in a
Liberty figure, so the committed views cannot drift from the layout.

7.3 Port range of the timing models
-----------------------------------

A west or east pin is driven by, or drives, the output stage or input pin
of the abutted instance. The pins touch when the instances abut, and up to
50 um of M4 or M6 is allowed between them. The north and south pins are
reached by the chip's buffers over longer wires, and clk and hclk by the
chip's clock tree. The signal layers add about 0.18 fF/um, so 50 um of wire
adds 9 fF and 200 um adds 36 fF. The macro's input pins are up to 16.8 fF
(ld_in_data at SS). Into such a load the neighbor's ld_out_* stage gives
up to 113 ps of transition at SS with no wire and 170 ps with 50 um, and
the kit's BUFx4, the driver that the macro's own constraints assume, gives
about 185 ps into 50 fF.

The ranges that the chip is expected to present are given in the table
below.

====================== ================================= ============ ==========
Pins                   Neighbor                          Input        Load
                                                         transition   outside
                                                         (ps)         (fF)
====================== ================================= ============ ==========
ld_in_*, ld_out_ready  abutted instance, up to 50 um     5 to 170
ld_out_*, ld_in_ready  abutted instance, up to 50 um                  1 to 26
h* (north)             chip AHB fabric buffers           5 to 200     1 to 30
res_*, scan_*, resets  chip buffers                      5 to 200     1 to 30
clk, hclk              chip clock tree                   5 to 100
====================== ================================= ============ ==========

The north and south outputs reach their 320 ps transition limit at about
30 fF at SS (hrdata and res_data), so the chip's first buffer must stand
within about 100 um of those pins.

``make check_liberty`` holds every port at every corner to one range that
covers the table, 5 to 200 ps at every input and 1 to 60 fF outside every
output. Each arc of the model is read at every index point of its tables
inside that range and at the range's ends, and must lie within the
specification's 5% or 10 ps of flat timing. Clock to output delays and
output transitions are compared at each pair of clock transition and load,
setup and hold at each pair of clock and data transition, and the clock
tree delays, minimum pulse widths and minimum periods at each clock
transition.

The differences at the point nearest the limit, for each kind of arc, are
given in the table below (``make check_liberty`` on the layout of run
R12).

======================== ======== ======== ========
Arcs                     SS (ps)  TT (ps)  FF (ps)
======================== ======== ======== ========
Setup                    7.1      7.1      7.1
Hold                     0.9      0.7      0.8
Clock to output, late    0.4      0.2      0.1
Clock to output, early   0.5      0.2      0.2
Output transition        0.7      0.6      0.5
Clock tree               0.0      0.0      0.0
Minimum pulse width      0.0      0.0      0.0
Minimum period           0.0      0.0      0.0
======================== ======== ======== ========

The largest difference is the setup of hwdata[29] with 200 ps at its own
pin, where the model interpolates between index points of 160 ps and about
300 ps. The model has no combinational arcs,
because no input reaches an output without a register, and the check fails
on any such path.

8 Figures on typical SRAM views
===============================

The kit's SRAM views are typical only, so the figures listed below are
estimates where they involve an SRAM.

* Setup and hold slack at SS and FF on paths to and from the 18 SRAMs, and
  the SRAM rows of the insertion delay table at SS and FF.
* The Liberty models at SS and FF on arcs whose paths touch an SRAM.
* Power and idle power, since the SRAMs' power is taken from their typical
  views and the specification's macro powers.
* The static IR drop, which uses the specification's macro powers.

9 Release 1.1
=============

Release 1.1 is release 1.0's routed layout changed by an ECO (ECO 1). Its
one functional change is that a read of FRAME_ERRORS clears the counts
that it returns whole, in the core cycle in which they are taken, and that
an event in the cycle of any clear is counted after it (interface
specification, section 5.4). Software that reads FRAME_ERRORS and then
writes it to clear it keeps working, but loses no event between the read
and the write any more, provided that it reads the register with word
reads. Software that reads FRAME_ERRORS more than once to see the same
counts must keep the first read's value.

For the chip, release 1.1 changes what is given in the table below and
nothing else. The outline, the pins, the pin order and the abstract are
those of release 1.0, and ``make eco1_views_match`` holds the abstract
equal to release 1.0's byte for byte and the pin order row for row.

============================== ==============================================
Item                           Release 1.1 against release 1.0
============================== ==============================================
Views                          views/release_1_1 beside views/release_1_0
Abstract, pin order            unchanged
Liberty models                 568 of 4,256 tables at SS moved by more than
                               1 ps and one changed its size (median
                               3.0 ps, at most 25.8 ps, the hold of
                               ld_in_data[86], which gained a hold
                               buffer), listed in runs/release_1_1_liberty.txt;
                               the larger moves come from new wires beside
                               25 west inputs, tap buffers on three skid
                               outputs and new loads on the AHB address
                               flops (run record of release 1.1, section
                               3.1); check_liberty holds each model to flat
                               timing of the ECO's layout
Insertion delays               within 0.7 ps of section 3's table at every
                               corner
Cells                          383 added and 199 removed: the netlist change
                               adds 372, slew and setup repair 10, hold
                               padding 1
GDS                            changed only where cells were added or
                               removed and where nets were rerouted
============================== ==============================================

The insertion delays of release 1.1, from the views of the ECO's layout,
are given in the table below in the form of section 3.

======= ===== ============================ ============================
Corner  Clock Late min / mean / max (ps)   Early min / mean / max (ps)
======= ===== ============================ ============================
SS      clk   298.6 / 316.9 / 348.5        257.0 / 271.1 / 302.9
SS      hclk  226.3 / 228.4 / 230.8        194.8 / 196.7 / 199.8
TT      clk   231.7 / 242.8 / 265.4        199.7 / 208.3 / 231.3
TT      hclk  174.4 / 176.3 / 178.7        151.0 / 152.6 / 155.0
FF      clk   189.8 / 200.4 / 217.4        163.7 / 172.4 / 189.8
FF      hclk  144.6 / 146.6 / 149.1        125.5 / 127.2 / 130.0
======= ===== ============================ ============================

Release 1.0 still rebuilds with ``make final views`` from the same commit,
to a DEF that is byte-equal to the released one (eco/release_1_0.sha256).
Release 1.1's layout and views are built by ``make eco1_views`` at commit
2abff54, whose Makefile still holds ECO 1's stage (flow/eco1.tcl and
eco/eco1_netlist.tcl).

10 Release 2.0, the 1.2 GHz grade
=================================

Release 2.0 is a speed grade of release 1.1. It has release 1.1's
function, registers and throughput in cycles, and is laid out afresh with
clk at 0.833 ns (specification, section 12). Both grades share the die,
the pins, the pin order, the abstract and the placement grid of section 1.1,
so that either can stand in any place of the row of four. ``make
grade_views_match`` holds the abstract equal to release 1.0's byte for byte
and the pin order row for row, and the abstract grid test passes on
release 2.0's abstract.

The stream is timed from instance to instance on one clk, with 65% of the
period outside each side (section 5). A row that holds a 1.1 GHz instance
therefore runs at 0.909 ns, and only a row of release 2.0 instances alone
runs at 0.833 ns. No arc of the models depends on the period apart from
the minimum period, so release 2.0's models serve a row at either clock.

What release 2.0 changes for the chip is given in the table below, against
release 1.1.

============================== ==============================================
Item                           Release 2.0 against release 1.1
============================== ==============================================
Views                          views/release_2_0
Abstract, pin order            unchanged
clk minimum period (models)    826.9 ps at SS, 583.7 ps at TT, 469.4 ps at
                               FF, against 895.3, 623.2 and 495.9 ps
Output stages                  every stream output buffer is a BUFx6f, so
                               ld_out_* transitions are lower at large loads
Threshold flavours             LVT and RVT only, as in release 1.0 (34%
                               LVT); no SLVT cell
Idle power                     10.7% (4.53 mW over 42.31 mW of standard
                               cells at TT, bench at 0.833 ns, run S12)
Power                          114.3 mW at TT on the bench workload, SRAMs
                               included, against 101.1 mW for release 1.1
                               (sign-off runs S12 and S5)
Static IR drop                 1.29% on VDD, 1.31% on VSS (run S12), so the
                               chip may spend 1.21% and 1.19% on its own
                               grid
Abutted stream path            357.3 ps of the 833 ps period left with both
                               halves summed (run S12)
Cells                          96,709 placed standard cells
============================== ==============================================

The insertion delays of release 2.0, from its views, are given in the table
below in the form of section 3. The hclk trunk is planned in release 2.0,
which puts the hclk registers about 11 ps earlier than in release 1.1.

======= ===== ============================ ============================
Corner  Clock Late min / mean / max (ps)   Early min / mean / max (ps)
======= ===== ============================ ============================
SS      clk   309.2 / 328.6 / 358.1        264.0 / 280.5 / 311.0
SS      hclk  213.7 / 216.7 / 219.0        184.2 / 186.8 / 191.4
TT      clk   238.1 / 250.9 / 275.6        202.4 / 215.0 / 239.5
TT      hclk  173.1 / 175.5 / 177.4        149.9 / 151.9 / 155.5
FF      clk   195.2 / 206.7 / 229.2        166.4 / 177.6 / 199.1
FF      hclk  149.6 / 151.7 / 153.5        129.9 / 131.5 / 134.3
======= ===== ============================ ============================

Release 2.0's layout, views and sign-off are built by ``make grade``,
``make grade_views`` and ``make signoff_1g2`` at commit 2abff54. At later
commits these targets build release 2.1 (section 12).

11 Release 1.2, spare cells
===========================

Release 1.2 is release 1.1's routed layout with 104 spare cell modules
added in the base layers (specification, section 10.4), so that a fix
found after the base layers are made can be wired by metal and via layers
alone. Its function, RTL, pins, pin order, abstract, clock trees and
timing are release 1.1's. The abstract is release 1.0's byte for byte and
the pin order row for row, and the abstract grid test passes on release
1.2's abstract. Release 1.2 is built at commit 2abff54, and at later
commits the spare targets build release 1.3 (section 12).

What release 1.2 changes for the chip is given in the table below, against
release 1.1.

============================== ==============================================
Item                           Release 1.2 against release 1.1
============================== ==============================================
Views                          views/release_1_2, with the spare table
                               hornpipe_mus_spares.csv
Abstract, pin order            unchanged
Liberty models                 4 arcs moved by more than 1 ps on equal
                               index points, at most 2.2 ps (clk minimum
                               period at FF, 1.6 ps on ld_out_data[4] at
                               SS, 1.1 ps on the setup of ld_in_data[246]);
                               other tables have other index points with
                               under 1 ps on the common ones, listed in
                               runs/release_1_2_liberty.txt (run record
                               "Spare cells", section 3)
Insertion delays               within 0.1 ps of section 9's table at every
                               corner
Cells                          2,704 added (104 modules of 26), none moved
                               or removed; fill makes room around them
Routing                        208 new tie nets; 315 nets with a few
                               segments moved; no port net and no clock net
                               routed again
Power, IR drop                 idle 10.0% (3.50 mW over 34.92 mW at TT),
                               101.1 mW on the bench workload and 1.18%
                               static drop, as release 1.1 (run S19); the
                               spares leak about 0.4 uW at TT
GDS                            changed where the modules stand and where
                               nets were rerouted
============================== ==============================================

11.1 Where the spares are
-------------------------

Each module holds 4 INVx2, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, one each of
AND2x2, OR2x2, AOI21x1, OAI21x1, AO21x1, OA21x2, AOI22x1, OAI22x1, AO22x1,
XOR2x2 and XNOR2x2, 2 SDFHx1, one ICGx4 and its own TIEHIx1 and TIELOx1,
all RVT. Two modules stand in each of the sequencer's job control and
register file, the load port's frame control, the factor unit with the
step control, and the argmax tree, and one in each 21.6 um square of the
core that holds standard cells. No standard cell is more than 23.3 um
(Manhattan) from a module's center, and none stands in a macro's halo.

views/release_1_2/hornpipe_mus_spares.csv lists every spare and tie cell
with its module, the module's center, its place and orientation in um, the
input pins on the tie-high and tie-low nets, its open outputs and whether
it is free. It is written from the routed DEF by ``make spares_table``,
and release 1.3 has its own (views/release_1_3).
The names are ``spare_NNN_FUNCTION_K`` for cells and
``spare_NNN_tie_high`` and ``spare_NNN_tie_low`` for the tie nets, and all
of them are dont_touch in the database.

11.2 A metal-only ECO with the spares
-------------------------------------

A metal-only ECO keeps the base layers: every cell, fill cell included,
stays where it is, and only wires and vias change. It is a script on the
release's routed database, as flow/metal_eco_trial.tcl is on release 1.2's
(it runs by ``make metal_eco_trial`` at commit 2abff54).

1. Find the free cells of the module nearest the fix by query on the
   ``spare_`` prefix, or in the spare table.
2. Lift dont_touch from the spare cells taken and from their module's tie
   nets.
3. Take each input that the fix needs off its tie net and join it to the
   fix's net. Join the outputs that it needs. Inputs that stay unused stay
   on their tie nets.
4. Route only the touched nets, with the global route incremental and the
   detailed route on the nets whose wires were taken off.
5. Check with ``signoff run --only frozen`` on a configuration whose
   ``[frozen]`` table keeps base_layers, ports, pins and outline against
   the release's final DEF, then sign the ECO off with its own
   configuration.

The trial in the run record "Spare cells" (section 2) put two spare
inverters in series on a job control net: the frozen check found no change
of the base layers, and the netlist still proved equal to the RTL. A
spare flip-flop, clock gate or hold buffer follows the rules of the
specification's section 10.4.

12 Releases 1.3 and 2.1
=======================

Releases 1.3 and 2.1 carry two changes of the load port (interface,
sections 3.2, 3.3 and 6, and specification, section 7.2) on top of release
1.1's function:

* An own first beat waits in the input register while the Gram buffers wait
  to be emptied after a fabric reset, and its frame then loads into Gram
  buffer 0 as the next job. A driver that enables the instance again and
  sends a frame before the old job ends gets that frame's packet. The
  stream stalls at the frame's first beat until then, as it does when both
  Gram buffers are busy.
* A beat without ``ld_in_first`` is judged against the frame that it
  continues, so no frame holds beats of another carrier, and the rest of a
  frame that was being forwarded is forwarded after ENABLE rises or CARRIER
  changes.

Software needs no change. Both releases are new layouts of this source on
release 1.0's outline, pins, pin order and abstract (``make
spares_views_match`` and ``make grade_views_match``), so every Liberty arc,
GDS shape inside the macro and insertion delay is new. Release 1.3 is to
replace release 1.2 at 1.1 GHz. Its flow takes the buffers ahead of the
stream gates out of the routed layout (specification, section 8), and its
own 104 spare cell modules are added by the stage of section 11 with the
same settings, with the spare table in
views/release_1_3/hornpipe_mus_spares.csv. Release 2.1 replaces release
2.0 at 1.2 GHz. Both were signed off by the release runs S27 and S28 (run
record "Releases 1.3 and 2.1").

The figures of release 1.3 (run S27) are given in the table below, against
release 1.2.

============================== ==============================================
Item                           Release 1.3 against release 1.2
============================== ==============================================
Views                          views/release_1_3, with the spare table
Abstract, pin order            unchanged
Setup, hold                    +23.2 ps at SS, +8.4 ps at FF (against +9.3
                               and +9.7 ps)
Insertion delay, clk           368.6 ps worst at SS on sign-off's
                               extraction, at the load port's write queues
Power, IR drop                 100.3 mW on the bench workload at TT; idle
                               10.2% (3.48 over 34.08 mW); static drop
                               1.30% on VDD and 1.09% on VSS
Abutted stream path            401.5 ps of the 909 ps period left
Cells                          82,181 synthesized, 2,704 spare cells
============================== ==============================================

The figures of release 2.1 (run S28) are given in the table below, against
release 2.0.

============================== ==============================================
Item                           Release 2.1 against release 2.0
============================== ==============================================
Views                          views/release_2_1
Abstract, pin order            unchanged
Setup, hold                    +0.0 ps at SS (0.013 ps on ld_in_first into
                               the skid), +6.1 ps at FF
Insertion delay, clk           368.8 ps worst at SS on sign-off's
                               extraction
Power, IR drop                 110.3 mW on the bench workload at TT (114.3
                               in release 2.0); idle 9.9%; static drop
                               2.16% on VDD and 1.47% on VSS (1.29% and
                               1.31% in release 2.0)
Abutted stream path            342.0 ps of the 833 ps period left
Cells                          80,069 synthesized
============================== ==============================================
