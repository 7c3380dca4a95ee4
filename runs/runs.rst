====
Runs
====

One row for each run that decided something; its record is the file
named in the first column. WNS and TNS are setup at ss_100C_1v60, hold at
ff_n40C_1v95, in ns, from the flow's own timing at the stage reached
unless the row says sign-off. Overflow is global-route tracks over the
adjusted capacity; DRC is the router's count after detailed routing, or
sign-off's deck where it says so. Area is standard-cell area.

============================ ================ ======== ======== ======= ==================== =============== ============
Run                          Stage reached    WNS      TNS      Hold    Overflow             DRC             Area (um2)
============================ ================ ======== ======== ======= ==================== =============== ============
r01-first-synthesis          synthesis        +0.045   0        --      --                   --              not recorded
                             (TAPS = 8)       (est.)
r02-placement                global placement -0.221   -0.622   --      2,448                --              not recorded
r03-clock-tree               clock tree       not      not      --      --                   --              not recorded
                                              recorded recorded
r04-first-signoff            GDS, sign-off    +0.216   0        +0.089  not recorded         router 0;       not recorded
                                                                                             deck 6 (npc.2)
r05-full-pass (flow)         GDS              +0.325   0        +0.114  1,268 (all edges     router 0        621,450
                                                                        with free tracks)
r05-full-pass (sign-off)     sign-off         +0.529   0        +0.108  --                   deck 0          621,450
r06-signoff-pass             SIGNOFF PASS     +0.529   0        +0.108  --                   deck 0          621,450
r07-six-taps (flow)          GDS              +0.547   0        +0.118  202 (all edges with  router 0        562,413
                             (TAPS = 6)                                 free tracks)
r07-six-taps (sign-off)      SIGNOFF PASS     +0.768   0        +0.079  --                   deck 0          562,413
r08-release-1.0              SIGNOFF PASS,    +0.768   0        +0.079  --                   deck 0          562,413
                             --release
r09-eco-1.1                  SIGNOFF PASS     +0.768   0        +0.078  --                   router 0;       562,580
                             (ECO config)                                                    deck 0
r10-release-1.1              SIGNOFF PASS,    +0.768   0        +0.078  --                   deck 0          562,580
                             --release (ECO
                             config)
r11-em-analysis              EM check on      --       --       --      --                   --              562,580
                             release 1.1
r12-em-fix-1.2               SIGNOFF PASS     +0.768   0        +0.078  --                   deck 0          562,580
                             (release 1.2
                             config)
r13-release-1.2              SIGNOFF PASS,    +0.768   0        +0.078  --                   deck 0          562,580
                             --release
                             (release 1.2
                             config)
r14-em-tree                  EM check on      --       --       --      --                   --              562,580
                             release 1.2,
                             charge along
                             the tree
r15-cuts-1.3                 SIGNOFF PASS     +0.768   0        +0.079  --                   deck 0          562,580
                             (release 1.3
                             config)
r16-release-1.3              SIGNOFF PASS,    +0.768   0        +0.079  --                   deck 0          562,580
                             --release
                             (release 1.3
                             config)
r17-layout2-first            EM gate on       -0.832   --       --      238 before repair,   router 2        not recorded
                             release 2.0      (flow;                    349 after (all edges (met4 ring
                             (failed, 54      real                      with free tracks)    via, fixed)
                             items)           +0.01)
r18-layout2-limits           global route     -9.126   --       --      --                   --              not recorded
                             (stopped)
r19-layout2-repair           EM gate pass,    -0.176   --       --      not recorded         router 0        601,406
                             sign-off fail    (sign-                                         (sign-off)
                             (pins, setup)    off)
r20-layout2-signoff          SIGNOFF PASS     +0.116   0        +0.119  386 before repair,   router 0;       598,196
                             (release 2.0                               446 after (all edges deck 0
                             config)                                    with free tracks)
r21-release-2.0              SIGNOFF PASS,    +0.116   0        +0.119  --                   deck 0          598,196
                             --release
                             (release 2.0
                             config)
r22-layout21-first           EM gate fail (1  +0.130   --       +0.119  263 before repair,   router 0        not recorded
                             driver below     (flow)            (flow)  337 after (all edges
                             plan); sign-off                            with free tracks)
                             antenna fail
r23-layout21-closing         SIGNOFF PASS     +0.410   0        +0.099  263 before repair,   router 0;       576,440
                             (release 2.1                               337 after (all edges deck 0
                             config); EM gate                           with free tracks)
                             pass
r24-release-2.1              make signoff: 4  +0.410   0        +0.099  --                   deck 0          576,440
                             of 6 SIGNOFF
                             PASS, 2 killed
                             out of memory;
                             --release not
                             ended
r25-layout21-balance         SIGNOFF PASS     +0.410   0        +0.099  --                   router 0;       576,422
                             (release 2.1                                                    deck 0
                             config,
                             --record); EM
                             gate pass
r26-release-2.1              --release PASS;  +0.410   0        +0.099  --                   deck 0          576,422
                             make signoff: 5
                             of 6 SIGNOFF
                             PASS, release
                             1.1 killed out
                             of memory
r27-signoff-memory           make signoff, 3  +0.410   0        +0.099  --                   --              576,422
                             side by side: no
                             verdict (1.2
                             killed out of
                             memory, stopped
                             by hand)
r28-release-2.1              make signoff: 6  +0.410   0        +0.099  --                   deck 0          576,422
                             of 6 SIGNOFF
                             PASS, 93 min
r29-trial-10ns               placement        -0.010   -0.010   +0.012  --                   --              588,645
                             (release 1.1's                                                                  (placed)
                             RTL at 10 ns)
r30-grade-placement          placement        -0.096   -0.203   --      --                   --              not recorded
r31-grade-placement          placement (RTL   -0.007   -0.007   -0.003  --                   --              not recorded
                             frozen)
r32-grade-first-layout       tree, routing,   +0.272   0        +0.100  not recorded         router 0        not recorded
                             cut rounds;      (tree
                             stopped at a     stage)
                             driver's cuts
r33-grade-north-chains       sign-off FAIL    +0.393   0        +0.110  not recorded         deck 0          570,150
                             (clocks,
                             electrical,
                             record)
r34-grade-north-trees        sign-off FAIL    +0.294   0        +0.109  1,092 by 1,129       deck 0          571,178
                             (record only);
                             EM gate 94.7%
r35-release-3.0              SIGNOFF PASS     +0.294   0        +0.109  1,092 by 1,129, 558  router 0;       571,178
                             (release 3.0                               by 611 after repair  deck 0
                             config,                                    (all with free
                             --record); EM                              tracks)
                             gate 88.9%
r36-release-3.0              --release PASS   +0.294   0        +0.109  --                   deck 0          571,178
                             (release 3.0
                             config)
r37-release-3.0-signoff      make signoff: 7  +0.294   0        +0.109  --                   deck 0          571,178
                             of 7 SIGNOFF
                             PASS, 111 min
r38-mend-first-layouts (2.2) GDS, EM gate     +0.634   0        +0.107  not recorded         router 0        not recorded
                             86.2%
r38-mend-first-layouts (3.1) last cut stage   +0.233   0        +0.130  not recorded         router 0        not recorded
                             stopped; after   (second
                             the list change: run)
                             GDS, EM gate
                             88.9%
r39-tile-start-cases         bench: fail on   --       --       --      --                   --              --
                             1.1 and 3.0,
                             pass on 2.2 and
                             3.1
r40-releases-2.2-3.1 (2.2)   SIGNOFF PASS     +0.812   0        +0.116  --                   deck 0          558,404
                             (--record)
r40-releases-2.2-3.1 (3.1)   SIGNOFF PASS     +0.224   0        +0.118  --                   deck 0          582,075
                             (--record)
r41-releases-2.2-3.1-release --release PASS   +0.812,  0        +0.116, --                   deck 0          558,404;
                             (both)           +0.224            +0.118                                       582,075
r42-nine-release-signoff     make signoff: 9  --       --       --      --                   deck 0          --
                             of 9 SIGNOFF
                             PASS, 164 min
r43-make-signoff             make signoff: 9  --       --       --      --                   deck 0          --
                             of 9 SIGNOFF
                             PASS, 150 min
r44-v31-tree-regression      tree stage       --       --       --      --                   --              --
                             (3.1, 3.0): mean
                             core_clk 3.714
                             ns with far
                             registers off
r45-v31-far-trees            SIGNOFF PASS     +0.330   0        +0.107  --                   deck 0          585,424
                             (--record)
r46-v31-release              --release PASS   +0.330   0        +0.107  --                   deck 0          585,424
r47-v31-make-signoff         make signoff     --       --       --      --                   deck 0          --
                             (3.1 alone):
                             SIGNOFF PASS,
                             67 min
r48-v31-clock-power          sign-off stopped --       --       --      --                   --              --
                             at its clocks
                             check (port
                             skew 1.10 ns
                             over 0.5);
                             balanced trunk:
                             9.125 mW; taken
                             back
r49-v31-smaller-tree-cells   sign-off stopped --       --       --      --                   --              --
                             at its routing
                             check (retry
                             blockages left
                             in the DEF)
r50-v31-signoff              SIGNOFF PASS     +0.135   0        +0.125  --                   deck 0          574,534
                             (--record):
                             clock power
                             8.873 mW
r51-v31-release              --release PASS   +0.135   0        +0.125  --                   deck 0          574,534
r52-v31-make-signoff         make signoff     --       --       --      --                   deck 0          --
                             (3.1 alone):
                             record check
                             failed (csv of
                             r45), 45 min
r53-v31-make-signoff         make signoff     --       --       --      --                   deck 0          --
                             (3.1 alone):
                             SIGNOFF PASS,
                             49 min
============================ ================ ======== ======== ======= ==================== =============== ============

Synthesis of the frozen RTL at TAPS = 8 (r05): 40,127 cells, 415,363 um2,
+0.04 ns by the synthesis estimate. At TAPS = 6 (r07): 36,525 cells,
381,706 um2. Runs r01 to r06 are the 8-tap size, which TAPS = 6
supersedes. r04's sign-off setup figure is left out: that run's netlist could not be
read by half of the checks (see its record).
