.. ------------------------------------------------------------------
..  drc_v0_m1.rst   V0.M1.AUX.3 marker of layout run 16
.. ------------------------------------------------------------------

===================================
V0.M1.AUX.3 marker of layout run 16
===================================

Sign-off DRC of layout run 16 reported one marker of rule V0.M1.AUX.3 at
(237.49, 103.81) um, on pin B of NOR2x1 ``_109720_``::

    V0.M1.AUX.3 237.483 103.806 237.501 103.824

The marker is made by routed M1 at that pin, not by the cells. The router
entered pin B directly over a V0 of the cell and took the net both ways
from there, with one M1 jog up and one down. The M1 around the V0 then
forms a cross. The same configuration stands nowhere else in run 16, and a
trial detailed route on M2 and above left no M1 jog anywhere.

1 Rule
======

V0.M1.AUX.3 requires that the M1 line through a V0 is exactly as wide as
the V0. The ASAP7 KLayout deck flags a V0 when M1 extends past it on all
four sides, and passes it when M1 ends flush with at least one side. The
deck was run on six drawn shapes around an 18 x 18 nm V0, with the
following results.

==========  ==============================================  ======
Shape       M1 around the V0                                Marker
==========  ==============================================  ======
line end    18 nm line, 5 nm end cap past the V0            no
stub        18 nm line running through the V0               no
tee         line end with an 18 nm branch on one side       no
cross       line end with 18 nm branches on both sides      yes
pad         22 nm tall pad on an 18 nm line                 yes
wide line   38 nm line                                      yes
==========  ==============================================  ======

2 Shapes at the marker
======================

``_109720_`` is a NOR2x1_ASAP7_75t_R placed at (237.276, 103.68) um in
orientation N. Its pin B is an M1 stub with a horizontal arm from x =
0.126 to 0.230 um and y = 0.126 to 0.144 um in the cell. The cell's own V0
at the arm's right end (x = 0.207 to 0.225 um) contacts the gate. In the
cell alone the arm is flush with that V0 at top and bottom and ends 5 nm
past it, which is the line-end shape above.

Net ``_019670_`` joins B to the QN of ``u_config.stat_snapshot[63]`` and
the SI of ``u_config.stat_snapshot[61]``. The router entered B once, at
(237.492, 103.815) um over the V0, and branched there. The centre line of
the arm (y = 0.135 um) lies between the M2 tracks at 0.117 and 0.153 um,
and each branch leaves on an M1 jog to a VIA12 on one of them. The route
in the final DEF is::

    NEW M1 ( 237492 103815 ) ( * 103833 )
    NEW M1 ( 237492 103797 ) ( * 103815 )
    NEW M1 ( 237492 103833 ) VIA12
    NEW M1 ( 237492 103797 ) VIA12 ;

The jogs and their via pads carry M1 20 nm past the V0 above and below.
The V0 therefore lies inside an M1 cross. Hold cell ``hold42147``
(HB1xp67) is placed 0.54 um right of the NOR2x1's origin, with 0.216 um of
filler between the two cells, and none of its shapes reaches the marker.

.. figure:: drc_v0_m1.png
   :width: 600

   Layout run 16 at the marker (magenta box). Cell M1 is blue, router M1
   orange, V0 black, V1 outlined red and M2 green. Drawn from the final
   GDS by ``scripts/drc_clip.py``.

The deck was also run on 1.3 x 0.75 um clips flattened from the final GDS
around the marker, with the router's M1 at pin B taken out in turn. The
results are listed in the following table.

====================================  =================================
Clip of run 16                        V0.M1.AUX.3
====================================  =================================
as streamed                           1, at the marker
router M1 at pin B taken out          0
lower jog and via pad only            0
upper jog and via pad only            0
====================================  =================================

Either jog alone is the legal tee. Only the two together make the marker.

3 Cause
=======

Both detailed routes, in the routing stage and in the routed ECO stage,
run with ``-bottom_routing_layer M1``, although ``set_routing_layers``
gives signals M2 to M7. The router can therefore lay M1 from a pin's
access point to its vias. The cells' LEF holds M1 pins and no V0, so the
router cannot see that a jog across a horizontal arm meets a gate contact.
The ECO that routed the three nets of ``_109720_`` again produced the same
route of ``_019670_``, segment for segment, because the same access point
was chosen. The marker stayed for that reason, not because the cells make
it.

4 Same configuration in run 16
==============================

The whole final GDS of run 16 was scanned with a KLayout script. For every
V0 that the router's M1 touches, the sides at which M1 ends flush were
counted with and without the M1 outside the cells (wires, patches, supply
rails and via pads). The scan flagged the three failing shapes of section
1, passed the other three and flagged the marker. Its counts are listed in
the following table.

====================================================  ============
Count in layout run 16                                Value
====================================================  ============
V0 shapes                                             4,362,340
V0 with M1 past all four sides                        1
same, with the cells' M1 alone                        0
V0 with router M1 crossing one flush side (tee)       7,177
NOR2x1 (any flavour) pin B entered over its V0 (tee)  129 of 845
NOR2x1_R with an HB1xp67 0.54 um to its right         6
====================================================  ============

The one V0 with M1 past all four sides is the marker, and the fifth of the
die that the deck saw missed no other. The 7,177 tees are each one branch
short of the same marker, and any later route can complete one. The cell
pair at the same offset occurs five more times without a marker.

5 Fix
=====

The detailed route must stay off M1, and a stage that leaves signal wire
on M1 must fail. In ``flow/route.tcl`` (section Detailed route) and in
``flow/eco.tcl`` (the rerouting after the edits), the option becomes::

    -bottom_routing_layer M2 \

A procedure in ``flow/setup.tcl`` (section Stage databases) counts the
wire shapes of signal and clock nets on M1::

    # Signal wire on M1 can widen the M1 over a cell's own V0, which the
    # router does not see
    proc check_m1_wires {} {
      set shape [odb::dbShape]
      set iterator [odb::dbWireShapeItr]
      set count 0
      foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
          continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
          if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
            incr count
          }
        }
      }
      if {$count > 0} {
        error "check_m1_wires: $count wire shapes of signal nets on M1"
      }
    }

Both stages call ``check_m1_wires`` after their check-only detailed route,
before ``save_stage``. On the final database of run 16 it stopped with
``check_m1_wires: 33174 wire shapes of signal nets on M1``.

A trial route tested the first change. It read the final database of run
16, cleared the wires of all signal and clock nets, and ran the global
route and the detailed route again with ``-bottom_routing_layer M2`` on
one thread without timing. Adding ``-via_in_pin_bottom_layer M1
-via_in_pin_top_layer M1`` gave a byte-identical DEF and is not
proposed. The following table compares run 16 with the trial.

==============================================  ============  ============
Figure                                          Run 16        Trial
==============================================  ============  ============
M1 wire segments in the DEF                     15,642        0
M1 patches in the DEF                           17,492        0
VIA12 in the DEF                                344,965       342,505
``check_m1_wires``                              fails         passes
V0 with M1 past all four sides (scan)           1             0
V0 tees (scan)                                  7,177         0
router violations at the end                    0             0
V0.M1.AUX.3 on the marker clip                  1             0
==============================================  ============  ============

In the trial, pin B of ``_109720_`` is entered by one VIA12 at
(237.411, 103.869) um on the vertical part of the pin.

6 Not checked
=============

No layout run with the fix was made. Setup, hold, slew and global-route
overflow with M1 closed to the detailed route are unknown, because the
trial routed without timing and started from run 16's placement with its
hold cells. Sign-off's DRC did not run on the trial. The deck ran on the
marker clip alone, and the scan covered V0 and M1 only.

``check_m1_wires`` counts wire shapes and not via pads. A VIA12 whose 22 nm
M1 pad lies across an 18 nm arm over a V0 makes the pad shape of section 1
and passes the check. The trial held none, but neither change forbids it.

The scan and the clip runs are scripts in the working area and are not
part of the repository. The other rules' markers on the clips were not
studied, and those that differ between the run 16 clip and the trial clip
lie on the clip edges. The text of the rule in the ASAP7 design
rule manual was not read. Its meaning here rests on the deck's results in
section 1.
