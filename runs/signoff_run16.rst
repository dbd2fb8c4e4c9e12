.. ------------------------------------------------------------------
..  signoff_run16.rst   Full sign-off run on layout run 16
.. ------------------------------------------------------------------

==================================
Full sign-off run on layout run 16
==================================

The sign-off command ran in full on layout run 16 (``signoff run
signoff/txe.toml -D pnr=build/pnr16 -j 6 --record --out
build/signoff/full16``), with the testbench, RTL and flow of the commit that
made the layout. A clean checkout of that commit rebuilt the same layout in
its integration run (``make ci``, 13 of 13 steps): the same 52 ECO cells,
-5.12 ps setup and +5.31 ps hold in the flow's own report, and no router
violation. The checks are listed in the following table.

============  ======  =========================================================
Check         Result  Items
============  ======  =========================================================
lock          pass    2 of 2
size          pass    72,457 of the 160,000 cells planned
structure     pass    7 of 7
design        pass    14 of 14
grid          pass    7 of 7
placement     pass    4 of 4
lvs           pass    7 of 7, macros as black boxes
equiv         pass    6 of 6, scan held off
crossings     pass    10 of 10
coverage      pass    3 of 3
rtl           pass    6 of 6
parasitics    pass    3 of 3
corners       pass    14 of 14
bench         pass    17 of 17
macros        pass    15 of 15
power         pass    4 of 4, 132.9 mW over the workload's heavy window
gatesim       pass    24 of 24
routing       pass    6 of 6
ir            pass    2 of 2
mutants       pass    26 of 30 (full draw) and 18 of 20 (control draw)
exceptions    pass    3 of 3
clocks        pass    27 of 27
constrained   pass    26 of 26
sdc           pass    31 of 31
slack         fail    54 of 57, every timing item passes
electrical    fail    19 of 30, slew on 21 pins
drc           fail    3 of 4, one marker
goals         open    2 of 3, egress beats per kcycle 800 against 1,000
record        fail    0 of 1, first recording
============  ======  =========================================================

Setup and hold now pass in every mode at every corner: the recorded worst
setup slack is +5.89 ps and the worst hold slack +1.6 ps
(``runs/signoff.csv``). The run read the pending list of the previous
commit, so the slack and record checks failed on rows that no longer had a
miss under them ("nothing fails under the pending row"); those rows are
gone from ``signoff/pending``. The remaining misses were::

    fail slew/func/SS: 21 pins over; worst u_chunk.pick_row[7]$_DFF_P_/SI 0.2327 ns (at most 0.15),
         port_buffer_scan_in_4_22123/Y 0.2318 ns (at most 0.15)
    fail slew/func/TT: 3 pins over; worst rebuffer16939/A 0.1589 ns (at most 0.15)
    fail slew/func/FF: 1 pins over; worst rebuffer16939/A 0.1505 ns (at most 0.15)
    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (237.49, 103.81) in txe; stock blocks have none

The slew misses are the same in shift and capture. The worst is a scan
input's port buffer, which hold repair turned into a hold cell, driving
its chain's first flop across the die; the rest are repair and hold cells
a few ps over. Both ways tried of mending them on the routed database left
the router with about 8,000 violations (``closure.rst``, section 4).

The DRC marker lies on the pins of NOR2x1 ``_109720_`` beside hold cell
``hold42147``. An ECO that routed the cell's three nets again (tried on a
copy of run 16, not kept) left the marker where it was, so it comes from
the cells' own shapes or where they meet, not from the router's wires. The
deck ran on 126 of the die's 630 windows, so other windows were not
checked.

With the pending list brought up to date, the timing, slew, DRC and record
checks ran again on the same layout (``--only
slack,electrical,drc,goals,record --record``, ``build/signoff/final16``):
slack passed 54 of 54 items, and electrical and drc were open on the items
above. The goals check of that run stopped with an error, since the bench,
which measures its figures, was not in the run; the full run above judged
it.

The mutant check left six survivors, all in clock-gate enables, SRAM chip
enables and the shift-phase counter; they are listed with their reasons in
the Rosefish-TXE Test Plan, section 3. Every open item stands in
``signoff/pending``. The design is not signed off.
