====
Runs
====

Every flow run that decided something is listed below with the stage it
reached. Setup figures are at the slow corner (1.08 V, 125 C) with 5% OCV and
0.26 ns uncertainty, hold at the fast corner, both in func, as the stage's
own report gives them: placement rows with estimated parasitics and ideal
clocks, clock rows with propagated clocks and placement parasitics, global
rows with global-route parasitics, and routed rows with parasitics extracted
by OpenRCX. The stages leave the video outputs to the sign-off command. Area
is the standard-cell area without fill and decap. A record of each run is in
the file named.

============== ========== ========= ======== ======== ======== ========= ===== ============ ====================================
Run            RTL        Stage     WNS (ns) TNS (ns) Hold     Overflow  DRC   Area (um2)   Record
============== ========== ========= ======== ======== ======== ========= ===== ============ ====================================
place-01       b9e1bcc    placement -1.585   -96.7    -0.214   not run   -     745,865      place-01-solver-paths.rst
place-02       88e1560    placement -0.410   -0.88    -0.232   not run   -     764,521      place-02-solver-fix.rst
place-03       b0c6edf    placement -0.248   -0.47    -0.200   not run   -     772,379      place-03-scan-and-sdc.rst
cts-01         88e1560    clock     +0.056   0        +0.018   not run   -     849,845      cts-01-first-tree.rst
cts-02         b0c6edf    clock     -0.237   -0.43    +0.028   not run   -     854,764      cts-02-committed-tree.rst
place-04       b0c6edf    placement -0.411   -0.74    -0.197   not run   -     772,406      place-04-larger-core.rst
cts-03         b0c6edf    clock     -0.052   -0.05    +0.027   not run   -     850,694      cts-04-divider-early.rst
cts-04         b0c6edf    clock     +0.013   0        +0.025   not run   -     852,157      cts-04-divider-early.rst
grt-01         b0c6edf    global    -3.021   -211.8   -0.004   0         -     not read     grt-01-tap-row-detours.rst
place-05       b0c6edf    placement -0.335   -1.06    -0.205   not run   -     772,336      grt-02-tap-channel-blocked.rst
cts-05         b0c6edf    clock     -0.252   -0.46    +0.015   not run   -     853,951      grt-02-tap-channel-blocked.rst
grt-02         b0c6edf    global    -0.000   -0.00    +0.024   0         -     857,074      grt-02-tap-channel-blocked.rst
route-01       b0c6edf    routed    -1.091   -8.06    -0.025   0         0     not read     route-01-first-routed.rst
eco-01         b0c6edf    routed    -0.090   -0.13    +0.025   0         0     not read     route-01-first-routed.rst
eco-02         b0c6edf    routed    -0.100   -0.10    +0.031   0         0     857,689      route-01-first-routed.rst
cts-06         b0c6edf    clock     -0.252   -0.76    +0.019   not run   -     not read     eco-03-second-route.rst
grt-03         b0c6edf    global    -0.243   -0.64    +0.017   0         -     not read     eco-03-second-route.rst
route-02       b0c6edf    routed    -1.190   -4.51    +0.002   0         0     not read     eco-03-second-route.rst
eco-03         b0c6edf    routed    -0.352   -0.35    +0.040   0         -     not read     eco-03-second-route.rst
eco-04         b0c6edf    routed    -0.299   -0.35    +0.041   0         0     859,071      signoff-01-first-full-run.rst
signoff-01     b0c6edf    sign-off  -0.775   -2.43    -3.532   0         0     859,071      signoff-01-first-full-run.rst
pdn-01         b0c6edf    grid      -        -        -        not run   0     859,071      pdn-01-grid.rst
metal-01       0400fac    routed    not run  not run  not run  not read  0     859,071      metal-01-sticky-wiring.rst
metal-02       0400fac    routed    -0.775   -2.43    -3.532   not read  0     859,071      metal-01-sticky-wiring.rst
eco-xor-probe  0400fac    XOR       -        -        -        -         -     -            eco-xor-probe.rst
corr-01        b0c6edf    routed    -0.78    not read not read 0         0     859,071      eco-05-correlation.rst
tdp-01         b0c6edf    global    failed   -        -        not run   -     -            eco-05-correlation.rst
place-06       b0c6edf    placement -0.168   -0.22    -0.220   not run   -     792,174      eco-06-correlated-rounds.rst
cts-07         b0c6edf    clock     +0.020   0        +0.031   not run   -     not read     eco-06-correlated-rounds.rst
grt-04         b0c6edf    global    -0.228   -0.83    +0.001   0         -     not read     eco-06-correlated-rounds.rst
route-03       b0c6edf    routed    not read not read not read 0         0     not read     eco-06-correlated-rounds.rst
eco-06         b0c6edf    routed    -0.208   -0.30    +0.048   0         0     899,661      eco-06-correlated-rounds.rst
signoff-03     b0c6edf    sign-off  -0.208   -0.30    +0.008   0         -     899,661      eco-06-correlated-rounds.rst
place-07       b0c6edf    placement -0.354   -0.39    -0.171   not run   -     775,553      signoff-04-new-grid.rst
cts-08         b0c6edf    clock     -0.032   -0.04    +0.031   not run   -     not read     signoff-04-new-grid.rst
grt-05         b0c6edf    global    -0.126   -0.27    +0.031   0         -     not read     signoff-04-new-grid.rst
eco-07b        b0c6edf    routed    -0.288   -0.78    +0.044   0         0     883,616      signoff-04-new-grid.rst
signoff-04     b0c6edf    sign-off  -0.288   -0.78    +0.021   0         0     883,616      signoff-04-new-grid.rst
touch-01       b0c6edf    routed    not read not read not read 0         0     not read     signoff-04-new-grid.rst
place-08       b0c6edf    placement -0.354   -0.39    -0.171   not run   -     775,654      signoff-05-final-flow.rst
cts-09         b0c6edf    clock     +0.020   0        +0.031   not run   -     not read     signoff-05-final-flow.rst
grt-06         b0c6edf    global    -0.153   -0.65    +0.032   0         -     not read     signoff-05-final-flow.rst
route-04       b0c6edf    routed    not read not read not read 0         0     not read     signoff-05-final-flow.rst
eco-08         b0c6edf    routed    -0.024   -0.02    +0.047   0         0     not read     signoff-05-final-flow.rst
touch-02       b0c6edf    routed    not read not read not read 0         0     not read     signoff-05-final-flow.rst
signoff-05     b0c6edf    sign-off  -0.117   -0.16    +0.020   0         0     879,970      signoff-05-final-flow.rst
metal-03       0400fac    routed    not read not read not read not read  0     879,970      signoff-05-final-flow.rst
signoff-eco-01 0400fac    sign-off  not run  not run  not run  -         -     -            signoff-05-final-flow.rst
signoff-eco-02 0400fac    sign-off  -0.117   -0.16    +0.020   0         0     879,970      signoff-05-final-flow.rst
closure-01     b0c6edf    routed    -0.039   -0.04    +0.051   -         -     not read     closure-01-last-repair.rst
closure-02     b0c6edf    routed    -0.088   -0.09    +0.037   -         -     not read     closure-01-last-repair.rst
closure-03     b0c6edf    routed    +0.041   0        +0.020   0         0     not read     closure-01-last-repair.rst
rel-01         b0c6edf    routed    -        -        -        0         0     -            closure-01-last-repair.rst
rel-02         f629283    routed    +0.041   0        +0.020   0         0     880,372      release-01-clean-build.rst
signoff-06     f629283    sign-off  +0.041   0        +0.020   0         0     880,372      release-01-clean-build.rst
metal-04       f629283    routed    +0.041   0        +0.020   not read  0     880,372      release-01-clean-build.rst
signoff-eco-03 f629283    sign-off  +0.041   0        +0.020   0         0     880,372      release-01-clean-build.rst
release-01     f629283    sign-off  +0.041   0        +0.020   0         0     880,372      release-01-clean-build.rst
rel-03         49e6919    routed    +0.078   0        +0.039   0         0     886,187      release-02-clean-build.rst
signoff-07     49e6919    sign-off  +0.078   0        +0.039   0         0     886,187      release-02-clean-build.rst
signoff-eco-04 49e6919    sign-off  +0.075   0        +0.033   0         0     886,187      release-02-clean-build.rst
signoff-08     49e6919    sign-off  +0.078   0        +0.039   0         0     886,187      release-02-clean-build.rst
signoff-eco-05 49e6919    sign-off  +0.075   0        +0.033   0         0     886,187      release-02-clean-build.rst
views-01       a8c0caa    hand-off  -0.776   -5.82    -0.102   -         -     -            views-01-lef-liberty.rst
base-place-02  13b6866    placement -0.354   -0.40    -0.171   not run   -     775,761      chip4-01-first-pass.rst
c4-place-01    13b6866    placement -0.454   -6.99    -0.203   not run   -     944,669      chip4-01-first-pass.rst
c4-cts-01      13b6866    clock     -0.541   -8.30    +0.030   not run   -     not read     chip4-01-first-pass.rst
c4-grt-01      13b6866    global    -1.098   -26.59   -0.044   0         -     not read     chip4-01-first-pass.rst
c4-route-01    13b6866    routed    not read not read not read 0         0     not read     chip4-01-first-pass.rst
c4-finish-01   13b6866    routed    -0.842   -7.55    -0.075   0         0     1,052,956    chip4-01-first-pass.rst
c4-signoff-01  849cd5d    sign-off  -1.186   -18.90   -0.761   0         0     1,052,956    chip4-01-first-pass.rst
c4-finish-02   fbce951    routed    -0.842   -11.03   -0.076   0         0     1,053,259    chip4-01-first-pass.rst
c4-signoff-02  fbce951    sign-off  -1.186   -31.46   -0.760   0         0     1,053,259    chip4-01-first-pass.rst
cts-07         8c98684    clock     -0.329   -1.16    +0.030   not run   -     not read     duty-01-duty-and-synchronizers.rst
cts-08         fa04351    clock     +0.036   0        +0.029   not run   -     not read     duty-01-duty-and-synchronizers.rst
grt-04         fa04351    global    -0.027   -0.05    +0.030   0         -     not read     duty-01-duty-and-synchronizers.rst
route-03       fa04351    routed    not read not read not read 0         0     not read     duty-01-duty-and-synchronizers.rst
eco-09         fa04351    routed    -0.011   -0.01    +0.047   0         0     not read     duty-01-duty-and-synchronizers.rst
rel-04         fa04351    routed    +0.083   0        +0.043   0         0     887,142      duty-01-duty-and-synchronizers.rst
release-03     fa04351    sign-off  +0.082   0        not read 0         -     887,142      duty-01-duty-and-synchronizers.rst
vidclk-01      1d7ba87    routed    not read not read not read 0         0     887,187      duty-01-duty-and-synchronizers.rst
release-04     1d7ba87    sign-off  +0.082   0        +0.043   0         0     887,187      duty-01-duty-and-synchronizers.rst
release-05     1d7ba87    sign-off  +0.082   0        +0.043   0         0     887,187      duty-01-duty-and-synchronizers.rst
c4-cts-02      fa04351    clock     -0.541   -8.25    +0.029   not run   -     not read     duty-01-duty-and-synchronizers.rst
c4-grt-02      fa04351    global    -1.084   -23.66   +0.024   0         -     not read     duty-01-duty-and-synchronizers.rst
c4-finish-03   fa04351    routed    -0.765   -11.17   -0.056   0         0     1,054,339    duty-01-duty-and-synchronizers.rst
c4-signoff-03  fa04351    sign-off  -1.111   -33.64   -0.760   0         0     1,054,339    duty-01-duty-and-synchronizers.rst
place-09       b538951    placement -0.788   -1.69    -0.166   not run   -     790,120      antenna-01-sram-diodes.rst
cts-10         b538951    clock     +0.036   0        +0.031   not run   -     not read     antenna-01-sram-diodes.rst
grt-07         b538951    global    -0.006   -0.01    +0.029   0         -     not read     antenna-01-sram-diodes.rst
route-05       b538951    routed    not read not read not read 0         0     not read     antenna-01-sram-diodes.rst
eco-10         b538951    routed    -0.225   -1.10    +0.025   -         -     not read     antenna-01-sram-diodes.rst
eco-11         e003a97    routed    -0.536   -0.61    +0.003   0         0     not read     antenna-01-sram-diodes.rst
closure-04     e003a97    routed    +0.002   0        +0.051   0         0     not read     antenna-01-sram-diodes.rst
vidclk-02      e003a97    routed    +0.271   0        +0.043   0         0     not read     antenna-01-sram-diodes.rst
signoff-10     e003a97    sign-off  +0.002   0        +0.039   0         -     not read     antenna-01-sram-diodes.rst
clkslew-01     ce5b22c    routed    not read not read not read 0         0     not read     antenna-01-sram-diodes.rst
signoff-11     ce5b22c    sign-off  +0.002   0        +0.039   0         0     909,942      antenna-01-sram-diodes.rst
signoff-eco-07 ce5b22c    sign-off  +0.002   0        +0.039   0         0     not read     antenna-01-sram-diodes.rst
============== ========== ========= ======== ======== ======== ========= ===== ============ ====================================

Run cts-01 was made on the database of run place-02 by the clock tree script
alone, before the script joined the Makefile. Run cts-02 is ``make cts`` on
the database of run place-03. Both are timed with estimated parasitics and
propagated clocks, and leave the video outputs to the sign-off command.

DRC is not run before detailed routing. In routed rows DRC is the detailed
router's own marker count. Routed rows from route-02 on extract with the
technology LEF's via resistance, the earlier ones with the 2 ohm that the
placement stages leave in the database. Row signoff-01 gives the sign-off
command's own figures: setup at the slow corner in func, hold as its worst over
modes and corners (shift), and the kit's DRC deck.

Row pdn-01 is the power grid of ``flow/pdn.tcl`` redrawn on the database of
run eco-04 and analysed for static drop only (VDD 0.34%, VSS 0.48%). Its DRC
figure is the kit's deck limited to the TopMetal1, TopMetal2 and TopVia
tables, with the density rules.

Run sticky-01 is a bench run of the ECO variant with and without its fault,
not a flow run, and is recorded in sticky-01-overflow-bit.rst.

Row corr-01 is a timing session on the layout of run eco-04 with the
sign-off command's parasitics. Row tdp-01 is timing-driven global placement,
which stopped on an assertion. From run eco-06 on, the routed rows read the
sign-off command's parasitics, and row signoff-03 is a sign-off run of the
timing, electrical, clock and corner checks alone.

Rows signoff-05 and signoff-eco-02 give the sign-off command's figures as
row signoff-01 does, the second on the ECO configuration after the metal-only
change of run metal-03, whose figures equal the base's. Rows closure-01 and
closure-02 are the closure stage's own figures on the sign-off parasitics of
its input, closure-01 stopped during routing. Row closure-03 gives the sign-off
command's slack check on its finished database. Run rel-01 is the release
build from a clean checkout, which stopped in the ECO stage. Runs rel-02 to
release-01 are release 1.0: the clean build, the base's and the ECO's whole
sign-off runs and the release run, all with the sign-off command's figures;
row metal-04 is the metal-only stage of that build, read in signoff-eco-03.
Their RTL column gives the commit of the flow, whose RTL is that of b0c6edf
(the ECO's with its patch).

Run function-01 is the sign-off command's bench, coverage and mutant checks
on the RTL alone, after the bench gained its test-mode run. It has no flow
figures and is recorded in function-01-mutant-tests.rst.

Runs metal-01 and metal-02 are the metal-only ECO stage on the final database
of run eco-04, with the ECO patch of 0400fac. Row metal-02 gives the sign-off
command's figures on the ECO configuration, read as in row signoff-01, and
they equal that row's. Its DRC column is the router's marker count. Run
eco-xor-probe is the front-end XOR of the ECO GDS and of a probe with one
moved cell against the base GDS, not a flow run.

Run views-01 is ``make handoff`` on the routed database of a build at
a8c0caa, before its ECO and closure stages, to build the abstract LEF and
the timing models. Its figures are those of ``timing.txt`` with OpenRCX
parasitics, and they describe that unfinished layout, not a release.

Runs rel-03 to release-eco-01 are release 1.1: the build from an empty build
folder with the fixed decap seeds, the three-round ECO stage and the SRAM
clock step of the closure stage, and the base's and the ECO's sign-off runs
of one ``make signoff``, with the figures of the sign-off command. Row rel-03
gives the closure stage's own figures on the sign-off parasitics. The own
checks of that ``make signoff`` (own-07 and own-07b), the hand-off run
handoff-02 and the XOR probe xor-probe-02 are not flow runs and are recorded
in release-02-clean-build.rst.

Rows from base-place-02 on belong to the four-lane derivative ``amf_chip4``
and its first pass. Row base-place-02 is the base's placement with the
scripts of 13b6866, read for the lane paths beside c4-place-01. The c4 rows
are the derivative's own stages in build/amf_chip4, with its RTL at four
lanes from the ECO's patched copy; c4-signoff-01 gives the sign-off command's
figures (its hold column is the worst of every mode, from shift). Runs
rebuild-01 (released netlists and bench figures unchanged by the lane define)
and the four-lane bench runs c4-bench and c4-faults are not flow runs and are
recorded in rebuild-01-base-unchanged.rst and chip4-01-first-pass.rst.

Rows from cts-07 on were made under the constraints that time clk's
half-cycle paths at the duty extremes and keep the synchronizer hops timed
(8c98684). Run cts-07 had the divider at its leaf and was stopped at global
route; cts-08 on clocks the divider from the root of the tree, and the rows
after it are the stages of run rel-04, a build from an empty folder. Row
eco-09 gives the ECO stage's final report, rel-04 the closure stage's own
figures on the sign-off parasitics, and the release rows the sign-off
command's (their hold column is the worst of every mode). Run release-03 was
stopped after its clocks check failed, before DRC, so its hold column is not
read. Row vidclk-01 is the delay stage in front of the vid_clk divider on
rel-04's closed database, with its finish and GDS; release-04 failed only
the record and release-05 ran after record-02. The c4 rows of fa04351 are the
derivative's first pass run again under the same constraints, with the c4
area from the layout check. Run rebuild-02 (release 1.1's layout rebuilt and
re-timed by the own check), the probes duty-probe-01 and -02, the own
checks own-09 and own-10, the renewal record-02 and the hand-off run
handoff-03 are recorded in duty-01-duty-and-synchronizers.rst.

Rows from place-09 on were built with the diodes at the SRAMs
(flow/macro_diodes.tcl), from an empty build folder; their record is
antenna-01-sram-diodes.rst. Row eco-10 is the ECO stage's first round, which
was stopped in round 3 because each session added diodes to the same pins.
Row eco-11 is the ECO stage run again at e003a97 on the same routed database,
with its final report. Row closure-04 is the closure stage's own reading at
the start of its third round, row vidclk-02 the finish stage's extraction
after the delay stage. Rows signoff-10, signoff-11 and signoff-eco-07 give
the sign-off command's figures as row signoff-01 does; signoff-10 was
stopped during DRC once its clock check had failed, and row clkslew-01 is
the clock slew stage that followed. The strict antenna runs (ant-01 and later), their
probes and the CI runs of these commits are not flow runs and are recorded
there too.
