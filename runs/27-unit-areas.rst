Run 27: units in their areas, third attempt
===========================================

Run 27 places release 1.2's netlist (the synthesis of runs 15 to 25) with
``make place PLACE_UNITS=1`` of ``flow/place_global.tcl`` and
``flow/place_units.tcl`` as in commit ``7c2fd48``, at 4 threads from
run 24's power grid database, and judges it at global placement against the
spread placement of the release builds. It differs from run 09 (fences with
rank and linear moves) and run 16 (three fenced placements, membership by
neighbours) in three ways taken from run 16's diagnosis:

- the spread, timing-driven placement runs first, and the fenced pass starts
  from it with the spread pass's buffers and reset tree kept;
- the unnamed logic joins the area whose registers and macros take the
  largest share of its fanout, and only when its unit takes at least nine
  tenths of it, so a cone stays whole; a unit's registers are split between
  its areas by position; cells shared by several units or by none (19,346,
  with the upper reset tree, the port logic and the clock control) stay free;
- repair inside the fenced pass is undone, because its buffers join no unit
  and are pushed out of the areas (in a first trial a queue-only net was
  buffered 600 um west of the queue area).

The whole stage took 46 minutes, 39 of them the spread pass. Detailed
placement took 51 s, and the unit-area check then passes. The check reports
six failures on the spread database.

Results
-------

=====================================  ========================  =========================
Figure                                 Spread (releases 1.1, 1.2)  Run 27
=====================================  ========================  =========================
outside area: ingress, egress, seq,    1,012, 1,082, 185, 415,   0 in every unit
writer, queue, registers               2,781, 606
setup at ss before repair, WNS/TNS     -2.77 / -178.8 ns         -2.62 / -430 ns
half-perimeter wire after legalizing   4,114 mm                  5,102 mm
data port wire, rx / tx / cfg          18.1 / 12.3 / 8.8 mm      8.1 / 13.1 / 23.0 mm
global route, first-pass overflow      12,413                    51,147
core reset, buffer stages / recovery   8 / +5.70 ns              12 / +4.23 ns
cells in the trunk band                4,212                     4,397
=====================================  ========================  =========================

The same code run from another spread pass read -3.24 ns, so the worst slack
moves by about 0.6 ns from one spread pass to the next, and parity with the
spread placement lies within that spread. The worst path now runs along a
counter's carry chain split between the two register areas
(``counter_value[392]`` to ``[415]``), while the spread placement's worst
endpoint (``u_queue.link_desc[1]``) improved from -2.77 to -0.69 ns. The
core reset stays at 9 to 12 stages against 20 in run 16.

The congestion does not clear. The placer keeps every cell outside a fence
out of all fenced areas (``Dummy instances: 24307`` for the top level), so
the 28% of cells that stay free crowd the gaps between the areas and the
band. Global routing of the same code from the first spread pass ended its
30 rounds with 27,049 overflow and 10.52 m of wire (the spread placement
routes to no overflow and 6.61 m), mostly in the register column (x 2,500 to
2,750 um, y 400 to 1,400 um). Global routing of run 27's own database after
the congestion rounds was not run.

The attempt holds every unit but costs total slack and does not route, so
the flow keeps the spread placement and ``unit_areas`` stays listed. The
release build of release 1.2 was made before this attempt was committed, so
the next commit put back the placement scripts it was built from, with run
16's fences as the ``PLACE_UNITS=1`` option; the third attempt's scripts stay
in commit ``7c2fd48``. A
further attempt would need the registers of one counter kept in one area and
a way for shared cells to enter the areas, or wider register areas, which is
a floorplan change.

Also seen: ``flow/place_detail.tcl`` repairs without the flow's list of
cells not to use, and in one trial it put in a ``probe_p_8``, which global
routing then refused (``GRT-0029``). The tree stage swaps such cells before
routing, so the flow's own builds are not affected.
