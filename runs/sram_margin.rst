SRAM timing margin of release 1.2
=================================

The sky130_sram_2kbyte_1rw1r_32x512_8 macro has only a typical Liberty view
(TT, 1.8 V, 25 C), and the func constraints time it at ss and ff with a 10%
cell-delay derate each way. OpenSTA applies a ``-cell_delay`` derate to the
macro's clock-to-output arcs only. The setup and hold checks on its inputs
take the ``-cell_check`` derate, so a sweep of the delay derate leaves the
input slack where it is (E5 of the Design review). This record measures the
margin of each arc class on release 1.2's routed database instead, and the
macro figures that the block tolerates. Every figure rests on the typical
view and is an estimate.

What ran
--------

``make sram-margin SRAM_MARGIN_BUILD=/var/cache/mulanje-tdi/build THREADS=4``
ran ``scripts/sram_margin.sh`` (1 min 25 s). It reads the Liberty tables
with ``scripts/sram_margin.py ratios``, times the func mode in one OpenROAD
session per corner with ``scripts/sram_margin.tcl``, and writes the tables
below with ``scripts/sram_margin.py tables``, which were copied here
unchanged apart from their layout. Each session loads a corner as sign-off
does: the corner's cell Liberty with the macro's typical view, the routed
database, the SPEF before and after ``constraints/func.sdc``, propagated
clocks and gating checks.

- Database: ``build/flow/final.odb`` of the release 1.2 build. The session
  counts 64,444 cells with signal pins (521,555 um2) and 8 macros, the
  figures of closure_ce4ae8d. The whole design's worst slack reads
  +0.2106 ns of setup at ss and +0.1006 ns of hold at ff, sign-off's
  +0.211 and +0.101 ns of the release run.
- Parasitics: sign-off's extraction of the release run
  (``build/signoff/release/parasitics``, maximum RC at ss, minimum RC at
  ff). The clock tree builder escaped the slash in 7 instance and 7 net
  names of the release unit's head clock, which sign-off's SPEF writes
  plain, so the session renames them before it reads such a SPEF. The
  views' SPEF keeps the escape. A second run on a build folder that held
  only the database and the views' SPEF (``build/views/handoff``) gave the
  same slack in every class. 877 drivers stay
  unannotated, and every one of them is the output of a dummy clock load
  without a net. The script stops on any unannotated driver with a load.
- Each class's slack matches sign-off's own list of endpoints (for example
  ``u_input/u_staging_3.u_macro/addr0[1]`` at +0.760209 ns setup at ss,
  ``u_input/u_staging_2.u_macro/addr0[2]`` at +0.271120 ns hold at ff).

Slack by arc class
------------------

The macro's second port is tied off in ``tdi_sram_512x32`` (clk1 low, csb1
high, addr1 zero, dout1 open), and the write mask is tied high, so those
classes have no timed path. The script counts every pin of every class as
timed, tied or unconnected, and fails on a pin that is none of these.
Read data leaves the macro on the falling clock edge (the Liberty's
``falling_edge`` arc) and is captured on the next rising edge.

========================== =========== ==================================================== ========== =================================================
Class                      Setup at ss Worst path at ss                                     Hold at ff Worst path at ff
========================== =========== ==================================================== ========== =================================================
read data, port 0 (dout0)  +2.816      u_staging_1 dout0[30] to u_input/captured_data[62]   +6.582     u_reorder dout0[27] to u_release/landing_data[27]
address, port 0 (addr0)    +0.760      write engine plp_walk[113] to u_staging_3 addr0[1]   +0.271     u_input/read_pointer[20] to u_staging_2 addr0[2]
data in (din0)             +2.744      u_pointer_table/read_value[0] to u_pointer_0 din0[9] +0.334     u_input/core_word[0][2] to u_staging_3 din0[2]
select, port 0 (csb0)      +1.061      write engine plp_walk[113] to u_staging_3 csb0       +0.755     u_release/tag_valid[4] to u_reorder csb0
write enable (web0)        +1.206      write engine plp_walk[113] to u_staging_0 web0       +0.705     u_pointer_table/busy to u_pointer_1 web0
write mask (wmask0)        none        32 pins tied high                                    none
address and select, port 1 none        80 pins tied                                         none
read data, port 1 (dout1)  none        256 pins not connected                               none
========================== =========== ==================================================== ========== =================================================

Slack in ns. Of dout0, 193 pins are timed and 63 are open (the pointer
table reads 11 bits), and of din0, 193 are timed and 63 tied to zero.

=========================== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Macro                       read    read    addr    addr    din     din     csb     csb     web     web
                            ss      ff      ss      ff      ss      ff      ss      ff      ss      ff
=========================== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
u_input/u_staging_0         3.715   6.616   0.799   0.450   7.180   0.902   1.222   0.998   1.206   1.010
u_input/u_staging_1         2.816   6.590   1.760   0.348   7.700   0.713   1.438   0.858   1.469   0.877
u_input/u_staging_2         3.268   6.651   1.818   0.271   9.103   0.409   1.314   0.962   1.732   0.886
u_input/u_staging_3         3.503   6.589   0.760   0.354   9.915   0.334   1.061   0.989   1.563   0.850
u_pointer_table/u_pointer_0 3.298   6.775   1.779   0.673   2.744   0.677   2.662   0.948   6.205   0.932
u_pointer_table/u_pointer_1 3.490   6.742   2.591   0.452   3.527   0.468   3.086   0.798   6.937   0.705
u_pointer_table/u_pointer_2 3.546   6.827   2.364   0.481   2.938   0.695   3.030   0.877   6.731   0.818
u_release/u_reorder         4.777   6.582   4.458   0.692   9.553   0.381   4.928   0.755   8.229   0.906
=========================== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The plan budgeted about 5 ns for read data after the falling edge, and
E5 took about 5 ns of slack. The worst read path has 2.816 ns: the
register that captures u_staging_1's dout0[30] is clocked from the east
half of the tree, and the data crosses about 2.4 ns of buffered wire::

             0.089    0.003    8.592 v u_input/u_staging_1.u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.009    0.006    0.464    9.056 ^ u_input/u_staging_1.u_macro/dout0[30] (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.045    0.132    0.199    9.255 ^ u_input/u_staging_1.u_macro_dout0_30_buffer/X (sky130_fd_sc_hd__buf_8)
  ...
             0.422    0.065   11.467 ^ u_input/captured_data[62]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                     -0.400   14.524   clock uncertainty
                      0.092   14.616   clock reconvergence pessimism
                     -0.333   14.283   library setup time
                               2.816   slack (MET)

The worst input paths end at the staging buffers' address pins::

             0.086    0.000   13.458 ^ u_input/u_staging_3.u_macro/addr0[1] (sky130_sram_2kbyte_1rw1r_32x512_8)
                     -0.103   14.219   library setup time
                               0.760   slack (MET)

             0.030    0.000    1.232 v u_input/u_staging_2.u_macro/addr0[2] (sky130_sram_2kbyte_1rw1r_32x512_8)
                     -0.056    0.961   library hold time
                               0.271   slack (MET)

Which derate moves which class
------------------------------

In the same sessions each class was timed again with a trial derate on the
macro's library cell, and the constraints' derates were put back after
each trial. The delay derate moves only read data, and the check derate
moves only the inputs, by exactly the macro's setup (0.103 ns) or hold
(0.056 ns) figure times the change.

=============== ============== =========== ============================ ============================
Corner, check   Class          Constraints Delay derate (ss late 2.0,   Check derate (ss late 2.0,
                                           ff early 0.5)                ff early 2.0)
=============== ============== =========== ============================ ============================
ss setup        read data      2.8157      2.4363                       2.8157
ss setup        address        0.7602      0.7602                       0.6572
ss setup        data in        2.7436      2.7436                       2.6406
ss setup        select         1.0608      1.0608                       0.9578
ss setup        write enable   1.2056      1.2056                       1.1026
ff hold         read data      6.5820      6.4098                       6.5820
ff hold         address        0.2711      0.2711                       0.3271
ff hold         data in        0.3342      0.3342                       0.3902
ff hold         select         0.7551      0.7551                       0.8111
ff hold         write enable   0.7048      0.7048                       0.7608
=============== ============== =========== ============================ ============================

Tolerances
----------

The read arc on the worst path is 0.464 ns, the typical table's 0.422 ns
at that load with the 10% derate. The block tolerates a clock-to-output
time of 0.464 + 2.816 = 3.280 ns at ss. Every input has the same flat
setup (0.103 ns) and hold (-0.056 ns) figure, so the input with the least
slack stays the first to fail under any check derate. Each derate of zero
slack was computed from the slack and then confirmed by one more run at
that derate, which the script requires to end within 2 ps of zero.

============================== ============ =========== =========================== ====================== ===============
Figure                         Typical view Tolerated   Derate at zero slack        Run at that derate     Typical x like
                                                                                                           cells
============================== ============ =========== =========================== ====================== ===============
Read data, clock to output, ss 0.422        3.280       delay, late 7.7787          +0.0000 ns, read data  0.820 (1.945)
                                            (7.78 x)
Inputs, setup at ss            0.103        0.863       check, late 8.3807          -0.0000 ns, address    0.231 (2.245)
                                            (8.38 x)
Inputs, hold at ff             -0.056       +0.215      check, early -3.8414        +0.0000 ns, address    -0.036 (0.647)
============================== ============ =========== =========================== ====================== ===============

Figures in ns. At ff the read data tolerates any clock-to-output time
down to zero (hold slack +6.582 ns against a 0.355 ns arc). Because the
hold figure is negative, a larger early check derate makes it easier, and
zero slack needs a negative derate, which OpenSTA accepts. The tolerated
hold of +0.215 ns is the plainer statement.

Like cells and the macro's other figures
----------------------------------------

``scripts/sram_margin.py ratios`` reads the kit's Liberty tables at
0.1 ns of input slew and 10 fF.

=========================== ============== ============ ============ ============ ====== ======
Cell                        Arc            tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95 ss/tt  ff/tt
=========================== ============== ============ ============ ============ ====== ======
sky130_fd_sc_hd__dfxtp_1    CLK to Q       0.3677       0.7153       0.2381       1.945  0.647
sky130_fd_sc_hd__sdfxtp_1   CLK to Q       0.3688       0.7175       0.2391       1.945  0.648
sky130_fd_sc_hd__buf_2      A to X         0.1583       0.2734       0.1130       1.727  0.714
sky130_fd_sc_hd__buf_4      A to X         0.1625       0.2657       0.1186       1.635  0.730
sky130_fd_sc_hd__clkbuf_4   A to X         0.1670       0.2683       0.1234       1.606  0.739
sky130_fd_sc_hd__inv_2      A to Y         0.0870       0.1168       0.0711       1.342  0.817
sky130_fd_sc_hd__dfxtp_1    setup of D     0.1218       0.2734       0.0877       2.245
sky130_fd_sc_hd__dfxtp_1    hold of D      -0.0354      -0.0742      -0.0205
=========================== ============== ============ ============ ============ ====== ======

The implied figures in the tolerance table take the largest ss/tt ratio
of these cells (1.945 for a clock-to-output, 2.245 for a setup) and the
smallest ff/tt ratio (0.647). Every tolerance lies well above them.

The kit holds no other view of this macro. These are the other sources
that were found:

- The macro's datasheet in its public source repository
  (efabless/sky130_sram_macros_old on GitHub,
  ``sky130_sram_2kbyte_1rw1r_32x512_8.html``, compiled 2021-03-25). It
  gives the Liberty's own figures (0.383 to 0.529 ns clock to output,
  0.103 ns setup, -0.056 ns hold, 1.956 ns minimum period) at TT only, so
  it is the same estimate and not an independent one.
- A maintainer's comment in the OpenRAM project's public tracker
  (VLSIDA/OpenRAM, thread 133) that this macro's Liberty view is a
  placeholder with analytical estimates that are not accurate, and a
  thread in the macros' repository (efabless/sky130_sram_macros_old,
  thread 10) that the macros were characterized with the analytical model.
- The Liberty views in the kit of another macro of the same compiler,
  sram_1rw1r_32_256_8_sky130 (32 x 256, one read-write and one read port),
  at seven conditions. At 6.89 fF its clock to output is 0.478 ns at TT
  1.8 V 25 C, 1.100 times that at SS 1.8 V 25 C, 0.900 times at FF, and
  13.18 times (6.302 ns) at TT 1.8 V 100 C. None of them is the block's
  ss_100C_1v60, and the 100 C view scales every figure, the minimum period
  included, by about 13, which looks like a characterization fault rather
  than a physical figure. It is the only figure in the kit of a macro of
  this family at 100 C.

Open item
---------

Read data at ss tolerates 3.280 ns, 7.78 times the typical view, above
the 0.820 ns that the like cells' ratio implies. It falls below the
5.559 ns that the other macro's 100 C view implies (0.422 ns x 13.18).
That figure is doubtful for the reasons above, but nothing in the kit
rules it out, so it stands as an open item: the read data of
u_input/u_staging_1 would fail at ss if the macro's access time at 100 C
grew as that view says. The inputs and the hold side have no such item:
their tolerances also cover that view, whose setup and hold do not move
with temperature. No constraint was changed. A change of the SRAM
derates would be a release of its own.

Checks of the script
--------------------

``make sram-margin-test`` ran the margin with a folder that holds no SPEF,
and the tables step on a slow corner with its address class removed. Both
failed as they must::

  sram_margin: no parasitics: build/sram_margin_test/empty/ss_100C_1v60.spef is missing
  SRAM-MARGIN FAIL
  sram_margin: build/sram_margin_test/slow.txt: the address0 class is missing
  SRAM-MARGIN FAIL

The script also fails on a missing database, on a line of its own rows
that it cannot parse, on a class whose pin count does not add up, on a
missing path report, on a read arc that is not the typical table with the
10% derate, and on a confirmation run that does not end at zero slack.
It was not run at tt, and it does not time the shift mode, in which every
macro is deselected.

Release 1.3 (closure_a86b79c)
-----------------------------

``make sram-margin THREADS=2`` on the final database of closure_a86b79c
(63,417 cells, 514,801 um2, 8 macros), with the parasitics of that
layout's ``signoff run --record`` (``build/signoff/tdi/parasitics``).
The design's worst slack read +0.1119 ns of setup at ss and +0.1094 ns
of hold at ff in the session.

Its first run ended in SRAM-MARGIN FAIL: the read_zero confirmation, at
the delay derate computed from the worst read path (9.0551), left
-0.0112 ns, because at that derate another read path is the worst. The
script now steps the derate by the secant through its last two trials
until the read class's worst slack is within 1 ps of zero (at most six
trials), and takes the read data's tolerance as the typical arc times
that derate. The second run took one more trial (9.0276, +0.0007 ns) and
ended in SRAM-MARGIN PASS; ``make sram-margin-test`` failed both bad
inputs as before.

================================ ============ ========= ================================
Figure                           Typical view Tolerated Derate at zero slack
================================ ============ ========= ================================
Read data, clock to output, ss   0.408        3.679     delay, late 9.0276
Inputs, setup at ss              0.103        0.971     check, late 9.4291
Inputs, hold at ff               -0.056       +0.223    check, early -3.9749
================================ ============ ========= ================================

Worst slack by class: read data +3.242 ns at ss (u_staging_2 dout0[27]
to u_input/captured_data[91]) and +6.571 ns at ff; address +0.868 and
+0.298 ns; data in +1.818 and +0.279 ns; select +1.130 and +0.718 ns;
write enable +0.883 and +0.506 ns. The tolerated read time of 3.679 ns is
below the 5.373 ns that the kit's 100 C view of sram_1rw1r_32_256_8_sky130
implies at this path's typical arc, which stays an open item; the like
cells' ratios (0.793 ns for read data, 0.231 ns for setup, -0.036 ns for
hold) are covered.
