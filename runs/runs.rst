Runs
====

Each run that decided something has a record beside this table. Timing is at
the SS corner (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty,
from OpenROAD's estimate after placement unless the stage says otherwise. SRAM
figures rest on the typical-only SRAM views and are estimates.

.. table:: Runs

   ========  ===========  ========================  ========  =========  ========  ========  =====  ===================  ==============
   run       level        stage reached             WNS ps    TNS ps     hold ps   overflow  DRC    area                 commit
   ========  ===========  ========================  ========  =========  ========  ========  =====  ===================  ==============
   tile-1    red_tile     synthesis, CTS            +37       0          -10.9     n/a       n/a    14,013 cells         a58d0cb..efccecb
   tile-2    red_tile     placement                 +113.0    0          -1.5      n/a       n/a    15,681 cells         804ed58
   tile-2    red_tile     CTS                       -63.5     -63.5      -5.2      n/a       n/a    57.9% utilization    804ed58
   tile-3    red_tile     routed, GDS               +31.8     0          +1.8      0         0      57.9% utilization    cb8a4c1
   bench-1   both         bench, mutants            n/a       n/a        n/a       n/a       n/a    n/a                  dc55fd8
   top-1     red_top      placement                 -379.7    -24502.9   n/a       not run   n/a    47,255 cells         dc55fd8
   top-2     red_top      placement                 -292.7    -22883.9   n/a       not run   n/a    n/a                  df9d667
   top-3     red_top      placement, setup repair   -20.2     -409.8     n/a       2,414     n/a    56,234 cells         842ad21
   tile-4    red_tile     routed, sign-off          +32.3     0          +6.5      0         0      58.3% utilization    b710f93
   top-4     red_top      placement, CTS trials     +10.7     0          n/a       1,002     n/a    62,186 cells         b710f93
   top-5     red_top      CTS, global route         -610.8    -347.6k    -354.5    28,495    n/a    10,436 hold buffers  47ea67a
   tile-5    red_tile     SIGNOFF PASS              +32.6     0          +5.9      0         0      59.0% utilization    47ea67a
   top-6     red_top      global route              -218.4    n/a        -215.6    0         n/a    10,394 hold buffers  5faf344 (part)
   top-7     red_top      CTS trial                 -282.7    -37.7k     -206.4    n/a       n/a    10,441 hold buffers  5faf344
   top-8     red_top      CTS trial, global route   -96.2     -36.1k     -220.6    0         n/a    2,897 hold buffers   65e90aa
   top-9     red_top      global route (stopped)    n/a       n/a        -321.9    0         n/a    n/a                  4a82a71
   top-10    red_top      routed, GDS, sign-off     -342.1    n/a        -166.5    0         1      8.71% hold buffers   a24ab0b
   top-11    red_top      global route (stopped)    n/a       n/a        n/a       n/a       n/a    632 port buffers     c4bdc0c
   top-12    red_top      global route (stopped)    -698.0    -524.2k    -226.5    n/a       n/a    6,930 hold buffers   7d91a0c
   top-13    red_top      CTS                       -200.4    -36.5k     -240.3    n/a       n/a    11,753 hold buffers  7d91a0c
   top-13    red_top      global route (failed)     -299.7    -50.6k     -376.7    456       n/a    2,038,133 um wire    5c4f958
   top-14    red_top      global route (stopped)    -343.8    -66.6k     -387.4    1,923     n/a    denser grid trial    5c4f958
   top-15    red_top      tree trial, no repair     n/a       n/a        n/a       n/a       n/a    spine 191 to 838 ps  713048c (part)
   top-16    red_top      tree trial, no repair     n/a       n/a        n/a       n/a       n/a    spine 380 to 691 ps  713048c (part)
   top-17    red_top      tree trial, no repair     n/a       n/a        n/a       n/a       n/a    all 365 to 686 ps    713048c (part)
   top-18    red_top      tree trial, no repair     n/a       n/a        n/a       n/a       n/a    all 325 to 719 ps    713048c (part)
   top-19    red_top      tree trial, no repair     n/a       n/a        n/a       n/a       n/a    all 564 to 728 ps    713048c (part)
   top-20    red_top      tree trial, no repair     -1965.3   -3.1M      -403.1    n/a       n/a    all 590 to 687 ps    713048c (part)
   top-21    red_top      tree trial, no repair     n/a       n/a        n/a       n/a       n/a    all 551 to 696 ps    713048c
   top-24    red_top      tree trial, no repair     n/a       n/a        n/a       n/a       n/a    all 561 to 678 ps    355427f
   top-22    red_top      CTS, global route (stop)  -110.9    -35.2k     -209.9    n/a       n/a    11,805 hold buffers  713048c
   top-23    red_top      CTS, global route (stop)  -1119.1   -268.4k    -104.1    n/a       n/a    1,035 hold cells     843436c
   top-25    red_top      CTS trial (stopped)       n/a       n/a        n/a       n/a       n/a    tree as top-23       8e07831
   top-27    red_top      CTS, global route (stop)  -280.0    -26.2k     -132.2    n/a       n/a    11,704 hold buffers  ce202c0
   top-28    red_top      CTS, input delay cells    -775.8    -103.6k    -56.0     n/a       n/a    12,281 hold cells    89e23ad
   top-29    red_top      CTS, not legalized        -90.8     -32.7k     -29.0     n/a       n/a    about 10,000 hold    140b638 (part)
   top-30    red_top      CTS (stopped)             -100.0    -32.4k     -143.7    n/a       n/a    11,743 hold buffers  140b638 (part)
   top-31    red_top      global route              -107.1    -7.3k      -67.9     0         n/a    4,469 hold buffers   b272386
   top-32    red_top      CTS, not legalized        -70.8     -32.1k     -129.9    n/a       n/a    8.1 um edge columns  b272386 (part)
   top-33    red_top      CTS, global route         see rec.  see rec.   -45.4     see rec.  n/a    9.0 um edge columns  04cb787
   top-31    red_top      detailed route (stopped)  n/a       n/a        n/a       0         7,087  stopped in 3rd pass  b272386
   top-34    red_top      CTS trial                 -100.0    -32.5k     -45.4     n/a       n/a    no clock pin > 60    73fadc2 (part)
   top-35    red_tile     routed, SIGNOFF PASS      +32.6     0          +5.9      0         0      59.0% utilization    f05b2e8
   top-35    red_top      CTS, global route         -100.0    -32.5k     -45.4     0         n/a    4.03% hold buffers   f05b2e8
   top-35    red_top      detailed route (killed)   n/a       n/a        n/a       0         94     spine rule, 44.8 GB  f05b2e8
   top-36    red_top      CTS trial (stopped)       -310.9    -32.8k     -142.1    n/a       n/a    egress ungated       f05b2e8 (part)
   top-35    red_top      routed, GDS               n/a       n/a        n/a       0         0      7 passes, 27.4 GB    ee0f505
   top-35    red_top      ECO (stopped)             -77.0     -2.2k      -89.3     n/a       n/a    whole top rerouted   a48c4f0
   top-35r   red_top      sign-off, no drc          -95.3     n/a        -66.8     0         0      4.03% hold buffers   ee0f505
   top-35r   red_top      drc (sign-off)            n/a       n/a        n/a       n/a       0      271/1,353 windows    ee0f505
   top-37    red_top      CTS, global route         -87.0     -32.4k     -53.2     0         n/a    ports -28.6..+66.3   a4b1eb8
   top-37    red_top      routed, GDS               n/a       n/a        n/a       0         0      1 h 10 min, 27.6 GB  a4b1eb8
   top-38    red_top      CTS trial, global route   -69.0     -32.4k     n/a       0         n/a    early gates delayed  e6a245e
   top-39    red_top      CTS, global route         -17.4     -32.1k     -138.7    0         n/a    egress band          ab9f87c
   top-37r   red_top      sign-off, timing, clocks  -113.3    n/a        -33.7     0         0      port skew 90.1 ps    a4b1eb8
   top-39    red_top      routed, GDS               n/a       n/a        n/a       0         0      1 h 16 min, 26.7 GB  ab9f87c
   top-39r   red_top      sign-off, no drc          -152.9    n/a        -48.6     0         0      3.85% hold buffers   ab9f87c
   top-39    red_top      ECO repairs               0.0       n/a        -20.8     n/a       n/a    732 hold buffers     ab9f87c
   top-39    red_top      ECO route, GDS            n/a       n/a        n/a       n/a       0      2,189 nets unrouted  ab9f87c
   top-39    red_top      ECO route, GDS            n/a       n/a        n/a       n/a       0      8 passes, 79 min     54448b7
   top-39f   red_top      sign-off, no gatesim      -90.8     n/a        -31.3     0         0      5.38% hold buffers   54448b7
   top-39g   red_top      ECO session (stopped)     -89.5     n/a        -29.1     n/a       n/a    EST-0104, 0 cells    b9ec553 (part)
   top-40    red_top      CTS, global route         -62.5     -2.4k      -138.9    0         n/a    4 strays moved       b9ec553
   top-40    red_top      routed, ECO stage         see rec.  n/a        see rec.  0         0      ECO settings trials  b9ec553 (part)
   top-40    red_top      ECO, whole global route   -6.6      n/a        -3.8      114       n/a    8,371 cells added    5d96d84
   top-40b   red_top      ECO route (stopped)       n/a       n/a        n/a       114       55.7k  2nd pass stopped     5d96d84
   top-40c   red_top      ECO, SRAM inputs apart    -6.6      n/a        -3.8      0         n/a    7,671 cells added    0e3c62f
   top-40c   red_top      ECO route                 n/a       n/a        n/a       0         0      15 passes, 97 min    0e3c62f
   top-40f   red_top      sign-off, all groups      -68.8     n/a        -40.3     0         0      7.27% hold buffers   78e672d
   top-40d   red_top      ECO route, trial          n/a       n/a        n/a       0         153k   clock wires kept     b48a6e9
   top-40g   red_top      ECO round 2, session      0.0       0.0        +8.7      n/a       n/a    1,130 cells added    3a61f70
   top-40g   red_top      ECO round 2, kept wires   n/a       n/a        n/a       n/a       1.11M  stopped at 20%       3a61f70
   top-40g   red_top      sign-off, all groups      -26.8     n/a        -27.1     0         0      7.60% hold buffers   3a61f70
   top-40i   red_top      ECO round 2, trial        n/a       n/a        n/a       n/a       n/a    11 nets unguided     3a61f70 (part)
   top-40j   red_top      ECO round 2, clocks       0.0       0.0        +8.7      n/a       n/a    1,130 cells added    270b9de
   top-40j   red_top      route, sign-off timing    -31.2     n/a        -27.7     n/a       1      spread 119.3 ps      270b9de
   top-40k   red_top      ECO round 3, session      0.0       n/a        +5.8      n/a       n/a    568 cells added      2e938b8
   top-40k   red_top      ECO round 3, route        n/a       n/a        n/a       n/a       37     21 passes, retry     2e938b8
   tile-5    red_tile     SIGNOFF PASS, --release   +32.6     0          +5.9      0         0      8.4843 mW            2ade6f2
   top-40g   red_top      power, ir, levels         n/a       n/a        n/a       n/a       n/a    367.9 mW, 2.122%     2ade6f2
   top-40g   red_top      whole sign-off, OPEN      -26.8     n/a        -27.1     0         0      release 1.0          2ade6f2
   top-40l   red_top      ECO round 3, session      0.0       n/a        +5.9      n/a       n/a    198 cells added      153743c
   top-40l   red_top      route, sign-off timing    -23.3     n/a        -4.2      n/a       0      slew at 99 pins      153743c
   top-40m   red_top      ECO round 4, session      0.0       n/a        +5.5      n/a       n/a    200 cells added      b0cbdae
   top-40m   red_top      route, sign-off timing    -2.5      n/a        +1.8      n/a       1      no slew miss         b0cbdae
   top-40m   red_top      route retry               n/a       n/a        n/a       n/a       106    whole die rerouted   c5dd494
   top-40m   red_top      Vt stage, timing group    0.0       n/a        +1.8      n/a       1      41 cells swapped     d9ce5e8
   tile-6    red_tile     SIGNOFF PASS              +32.6     0          +5.9      0         0      8.4843 mW            d688bba
   top-41b   red_top      CTS (commit 6765d5f)      -18.3     -32.1k     -137.9    n/a       n/a    113 hold buffers     6765d5f
   top-41    red_top      CTS                       -38.9     -30.8k     -128.4    n/a       n/a    2,033 hold buffers   6f3abd3
   top-41    red_top      global route              -56.4     n/a        -130.0    0         n/a    1,730,914 um wire    6f3abd3
   top-41    red_top      routed, GDS               n/a       n/a        n/a       0         0      9 passes, 97 min     6f3abd3
   top-41    red_top      sign-off, no ECO stage    -77.3     n/a        -59.6     0         0      4.97% hold buffers   6f3abd3
   top-42    red_top      CTS                       -38.9     n/a        n/a       n/a       n/a    SRAM lead -35.2 ps   e6f0af8
   top-42c   red_top      CTS trial                 n/a       n/a        n/a       n/a       n/a    902 hold buffers     e6f0af8 (part)
   top-42d   red_top      CTS                       -38.9     n/a        -128.4    n/a       n/a    475 hold buffers     606682b
   top-42d   red_top      global route              -65.8     n/a        n/a       0         n/a    1,707,639 um wire    606682b
   top-42d   red_top      routed                    n/a       n/a        n/a       0         0      9 passes, 84 min     606682b
   top-42d   red_top      ECO round 1, global rt    -62.1     n/a        -18.6     0         n/a    7,146 cells added    606682b
   tile-7    red_tile     SIGNOFF PASS              +32.6     0          +5.9      0         0      8.4843 mW            606682b
   top-43    red_top      routed                    -65.8     n/a        n/a       0         0      9 passes, 3 h 3 min  606682b
   tile-8    red_tile     SIGNOFF PASS              +32.6     0          +5.9      0         0      26 checks passed     6a4f57a
   top-44    red_top      global route              -65.8     n/a        -128.9    0         n/a    1,707,639 um wire    6a4f57a
   top-44    red_top      ECO round 1 on global rt  -33.7     n/a        -32.5     open      n/a    8,154 cells added    6a4f57a
   ========  ===========  ========================  ========  =========  ========  ========  =====  ===================  ==============

Records: ``top-44.rst`` (tile-8 and top-44, ``make signoff`` on commit 6a4f57a with its front made on commit 182486a: the ECO's first round on the flow's global route; the ECO row gives the round's session after its repairs at SS, and its whole global route, stopped after 2 h 46 min with overflow left), ``top-42.rst`` (top-42, top-42c and top-42d, and tile-7 and top-43, the steps of ``make signoff`` on commit 606682b, whose top row gives the global route's setup and the detailed route's violations: the SRAMs' clock feeds at the tree step and the ECO's first round; the tree-step rows are the repair's own, top-42's area column the earliest SRAM clock lead at SS, and top-42d's ECO row the round's session after its repairs at SS, with the overflow of its whole global route), ``release-1.rst`` (release 1.0: the tile's release run and the top's whole sign-off run), ``top-41.rst`` (tile-6, top-41b and top-41: the whole layout from an empty build with the reset registers kept apart and the AXI4-Lite budgets counted from the ``s_axil_aclk`` pin; tile-6 is the tile of that build, top-41b commit 6765d5f's flow to the tree step on it; the tree-step rows are the repair's own, as for top-37 to top-39, and the sign-off row gives sign-off's setup at SS and hold at FF on the route finished without the ECO stage), ``tile-1.rst`` to ``tile-5.rst``, ``bench-1.rst``, ``top-1.rst`` to ``top-7.rst`` (``top-7.rst`` covers top-7 and top-8), ``top-9.rst`` (top-9 to top-11), ``top-12.rst`` (top-12 to top-14 and run top-10's whole sign-off), ``top-15.rst`` (top-15 to top-28, the clock tree by structure), ``top-29.rst`` (top-29 to top-34, ingress hold, port chains and the ECO stage), ``top-35.rst`` (top-35 and top-35r, the whole layout from a clean build and its sign-off, and trial top-36), ``top-37.rst`` (top-37 to top-39: trim loads, egress band, the ECO route), ``top-40.rst`` (top-39f, top-39g, top-40 to top-40d, top-40f, top-40g, top-40i, top-40j, top-40k, top-40l and top-40m: the ECO route signed off, stray ingress registers, the ECO settings, the ECO's whole global route and its SRAM hold pass, the ECO's second and third rounds, and the tiles' own power at the top). Top-40k's session row gives the third round's session after its repairs (SS, two-corner session); its route row counts the router's violations after its 21 passes, before a retry that was stopped. Top-40l's session row is the same for the third round on run top-40g's route, and its second row gives its route's violations and sign-off's timing group (setup at SS, hold at FF). Top-40m's rows are the same for the fourth round on run top-40l's route, with leaf moves and split nets; its retry row counts the router's violations after the retry's 20 passes (that route was set aside), and its Vt row gives sign-off's timing group after the Vt stage on the round's own route, whose one router violation (an M6 short) stays. Tile-5's release row is the tile's sign-off with the release bars on run tile-5's build; top-40g's power row is sign-off's power, ir and levels with each tile counted at its own run's power, and its whole sign-off row the figures of that run (setup at SS, hold at FF, routing's violations), recorded in ``signoff.csv``. Top-40g's and top-40j's session rows give the second round's session after its repairs (SS, two-corner session); top-40g's kept-wire row counts the router's violations at 20% of its first pass; top-40i ran the session to its global route only, and top-40j's second row gives its route's router violations and sign-off's timing group (setup at SS, hold at FF), with the clock changes that their record states. Top-40's to top-40c's ECO rows give the stage's session (SS, two-corner session) and the global route's overflow; top-40b's DRC column counts the router's violations after its first pass, top-40d's at 40% of it; top-40f's and top-40g's figures are the sign-off's (setup at SS, hold at FF), after the ECO stage. Top-37's to top-39's tree-step figures are the repair's own (setup after the setup repair, hold after the hold repair, in the flow's two-corner session, whose ``axil_clk`` hold misses sign-off does not see). Top-35's tree-step figures are the repair's own; its ECO figures are the stage's, in the flow's two-corner session; top-35r's, top-37r's and top-39r's are the sign-off's (setup at SS, hold at FF), on the route before the ECO stage; top-39's ECO figures are the stage's (SS, two-corner session). The DRC column counts the router's violations, but in top-35r's drc row the sign-off drc's markers beyond the stock rules. Top-10's WNS and hold are the sign-off's (setup at SS, hold at FF); top-9's hold is the repair's figure on the global route, and top-12's figures are the flow's after its hold repair ahead of the global route. The tree trials' area column gives the register clock arrivals at SS before repair; top-20's timing is before any repair, with the gate copies' enable nets not yet buffered. For top-22 the figures are the tree step repair's own, for top-23, top-27 and top-28 those of a timing session on the tree step's database after its hold repair (placement parasitics, both corners). For top-29 to top-34 the tree step's figures are the repair's own, after the setup repair (WNS, TNS) and after the hold repair (hold), and top-31's are the flow's on its global route; "(part)" marks runs whose scripts differ from the commit as their record states (``top-29.rst``).
