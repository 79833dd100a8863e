Area mapping trial (plan item M1)
=================================

Item M1 of the 1.1 plan (runs/area_1p0.rst) asked whether ABC could map
the 1.0 RTL into less area without RTL changes. Two mappings were taken
from synthesis through placement (``make flow-place``, 8 threads) in a
scratch checkout of 6325839, the 1.0 RTL and flow, with only the mapping
changed. Neither was kept, and the flow still maps as 1.0 does.

* Area map. The ABC script was replaced by ``strash; dch; amap; topo;
  stime -c``, with no buffering or sizing in ABC. ORFS took it from a
  run-time copy of its scripts folder.
* Speed map. ABC_AREA was set to 0, which selects ORFS's stock speed
  script.

Results
-------

Placement runs repair_design and the placement repair of flow/place.tcl,
so the placed figures include the buffers and sizing that each netlist
needed. Slack is at ss with ideal clocks, as in every placement record.

============================ ============ ============ ============
figure                        1.0 mapping  area map     speed map
============================ ============ ============ ============
synthesized cells              66,407       44,767       46,644
synthesized area (um2)        455,889      389,928      437,064
starting utilization           47.78%       46.6%        47.5%
placed cells                   73,411       58,146       55,189
placed cell area (um2)        583,357      563,777      587,546
placed utilization             50.0%        49.7%        50.1%
setup WNS at placement (ns)    -0.066       -3.979       -2.308
setup TNS at placement (ns)    -2.055       -2,754       -1,843
hold WNS at placement (ns)     0.051        0.070        0.051
============================ ============ ============ ============

The 1.0 column is the closing run's placement (closure_adbc3a4), and its
synthesized figures are those of runs/area_1p0.rst. The starting
utilization of the speed map was computed from its synthesized area and
not read from a floorplan report.

Cause
-----

The area map saves 65,961 um2 at synthesis but only 19,580 um2 once
placed, because its cells are the smallest of each function and the
placement repair sizes and buffers most of them again. Its logic is also
deeper. The worst placed path runs 15.6 ns from the read engine's
freed_row through the write engine's in-place write check and stage_pop
into the input unit's staging_level, over 60 cells. The same path has
positive slack in 1.0. The speed map gives fewer and larger cells, more
area once placed, and a worst path of -2.308 ns from the write engine's
settings copy (work) into its walk context.

The 1.0 mapping is the only one of the three with nearly met timing at
placement, so 1.1 keeps it. Area recovery has to come from the RTL.
M1's saving of 65,961 um2 in the plan is withdrawn. The figure that the
specification's 46% is checked on (synthesized cell area) would have
favoured the area map, so a later netlist is judged on placed timing as
well.

Not run: routing, clock tree and sign-off on either netlist.
