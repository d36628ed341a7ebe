Runs
====

Each run that decided something has a record here, with its pictures and
report excerpts. Setup is at SS and hold at FF. Before the clock tree the
clocks are ideal, and before extraction the parasitics are estimated, so
every figure ahead of the final stage is an estimate, and every figure that
involves a register file rests on its typical-only view. DRC counts the
detailed router's own violations until sign-off's deck has run.

============================ ========== ========= ========= ========= ========== ======== ============== ==============================
run                          level      stage     WNS (ps)  TNS (ps)  hold (ps)  overflow DRC            area
============================ ========== ========= ========= ========= ========== ======== ============== ==============================
``synth_counts.txt`` first   both       synthesis                                not run  not run        lane 12,004 um2 of cells
``lane_outline.rst``, first  lane       place     -92.3     -7,847    -7.0       not run  not run        270 x 135 um, 47%
placement
``lane_outline.rst``, second lane       place     -92.3     -7,837    -6.5       0 [1]_   not run        270 x 135 um, 47%
placement
``synth_counts.txt`` second  both       synthesis                                not run  not run        lane 10,295 um2 of cells
``make lane-gpl`` on 5afcf97 lane       gpl                                      not run  not run        184 x 92 um, 91% after the
                                        (failed)                                                         scan swap
``top_flow_check.rst``       top on a   place     -122.4    -12,702   +6.3       not run  not run        864 x 144 um, 63% with the
                             stand-in                                                                    lanes
                             lane
``lane_place.rst``           lane       place     -78.4     -1,112    -5.3       not run  not run        244 x 122 um, 46%
``make`` on 06b84ed          top        gpl                                      not run  not run        1,044 x 174 um; stopped
                                        (failed)                                                         by two unconstrained
                                                                                                         reset synchronizer inputs
``both_levels.rst``          lane       place     -9.7      -104.9    -6.5       not run  not run        244 x 122 um, 46%
``both_levels.rst``          top        place     -91.2     -181.9    +10.2      not run  not run        1,044 x 174 um, 72% with
                                                                                                         the lanes
``both_levels.rst``, slew    lane       place     -9.7      -103.2    -6.5       not run  not run        244 x 122 um, 46%
margin
``both_levels.rst``, slew    top        place     -52.0     -85.9     +10.7      not run  not run        1,044 x 174 um, 72% with
margin                                                                                                   the lanes
``both_levels.rst``,         lane       place     -21.8     -714.4    -5.7       not run  not run        244 x 122 um, 46%
second repair
``both_levels.rst``,         top        place     -13.6     -13.6     +8.4       not run  not run        1,044 x 174 um, 72% with
second repair                                                                                            the lanes
``first_pass.rst``           lane       cts       -44.1     -6,376    +8.1       not run  not run        13,934 um2, 50%; 2,123 hold
                                                                                                         buffers
``first_pass.rst``           lane       grt       -70.1     -17,169   -9.5       0        not run        no overflow on M2 to M5
``first_pass.rst``           top        cts       -121.0    -1,095    +6.6       not run  not run        128,312 um2 with the lanes,
                                                                                                         73%; 5,861 hold buffers
``first_pass.rst``           top        grt       -120.6    -5,222    -13.0      269,099  not run        placement estimate; routed
                                                                                                         with overflow allowed
``first_pass.rst``           lane       route                                             0 router       lost to a script edit after
                                                                                                         3 h 52 min
``first_pass.rst``, one      lane       final     -78.3     -13,713   -11.1               8 of 11 rules  14,006 um2, 50%; 38,239
pass                                                                                                     router violations, 1,973 shorts
``top_setout.rst``           top        place     -587.5    -771,773  -74.1      not run  not run        holding buffers set out above
                                                                                                         their lanes; not kept
``second_pass.rst``          lane       final     -78.3     -13,713   -11.1               8 of 11 rules  the first pass's layout;
                                                                                                         whole sign-off run
``second_pass.rst``          top        cts       -160.8    -5,141    -11.8      not run  not run        5,954 hold buffers
``second_pass.rst``          top        grt       -160.8    -4,746    -11.8      248,810  not run        placement estimate; routed
                                                                                                         with overflow allowed
``second_pass.rst``          top        final     -636.3    -217,653  -93.5               520,214 router 128,323 um2 with the lanes,
                                                                                                         73%; one detailed pass
``third_pass.rst``           top        place     -167.9    -1,314    -74.1      not run  not run        RTL of the third pass; buffers
                                                                                                         set out above their lanes
``third_pass.rst``           top        cts       -289.9    -41,173   -26.3      not run  not run        129,419 um2 with the lanes,
                                                                                                         73%; 10,076 hold buffers
``third_pass.rst``           top        grt       -289.9    -41,189   -26.3      353,695  not run        placement estimate; two
                                                                                                         congestion iterations
``third_pass.rst``           lane       cts       -36.4     -4,576    +7.3       not run  not run        13,934 um2, 50%; 2,184 hold
                                                                                                         buffers; synthesis without
                                                                                                         recoding
``third_pass.rst``           lane       grt       -320.5    -30,269   -73.8      0        not run        after the incremental reroute
                                                                                                         that follows repair
``fourth_pass.rst``          top        place     -136.4    -21,878   -74.1      not run  not run        trunks of the rotated word;
                                                                                                         rotation amount registered
``fourth_pass.rst``          top        cts       -122.7    -13,740   -51.8      not run  not run        128,970 um2 with the lanes,
                                                                                                         73%; no hold buffers
``fourth_pass.rst``          top        grt       -109.9    -13,121   -51.8      12,854   not run        placement estimate; 20
                                                                                                         congestion iterations
``fourth_pass.rst``          top        route                                             10,436 router  three detailed passes,
                                                                                          violations     5,201 s
``fifth_pass.rst``,          top        final     -2,741.4  -2.49e6   -204.9              2,609 markers, the fourth pass's layout;
sign-off                                                                                  19 of 22 rules 10,373 rule violations in
                                                                                                         the routing check
``fifth_pass.rst``           top        place     -102.2    -36,759   -74.1      not run  not run        trunks clear of the stack
                                                                                                         pads
``fifth_pass.rst``           top        cts       -257.2    -152,667  -12.7      not run  not run        6,590 hold buffers
``fifth_pass.rst``           top        grt                                      9,557    not run        two congestion iterations;
                                                                                                         no adjustment on M6, M7
``fifth_pass.rst``           top        grt       -257.2    -151,988  -50.4      1,233    not run        placement estimate; six
                                                                                                         iterations, the committed
                                                                                                         setting
``sixth_pass.rst``           top        place     -104.9    -37,974   -74.1      not run  not run        status registers set out under
                                                                                                         their pins
``sixth_pass.rst``           top        cts       -127.5    -16,473   +5.5       not run  not run        lane and band taps trees;
                                                                                                         4,556 hold buffers
``sixth_pass.rst``           top        grt       -127.5    -16,340   +2.0       913      not run        placement estimate; six
                                                                                                         iterations
``eco_a.rst``                lane       grt       -172.0    -20,117   -9.5       not read not run        change order A on the first
                                                                                                         pass's layout; detailed route
                                                                                                         stopped (DRT-1231)
``sixth_pass_lane.rst``, run lane       place     -24.5     -1,741    -6.2       not run  not run        46%; strip behind the last
B                                                                                                        reorder macro
``sixth_pass_lane.rst``, run lane       cts       -56.7     -14,022   +8.4       not run  not run        49%; 1,623 hold buffers
B
``sixth_pass_lane.rst``, run lane       grt       -237.6    -26,163   -12.1      0        not run        50%; after the full reroute
B                                                                                                        that follows repair
``lane_proof.rst``           lane       floorplan                                not run  not run        register proof passes,
                                        and place                                                        15,314 of 15,314
``seventh_pass.rst``         lane       place     -15.7     -835      -7.4       not run  not run        46%; from an empty build
``seventh_pass.rst``         lane       cts       -50.0     -9,141    +4.8       not run  not run        50%; 1,839 hold buffers
``seventh_pass.rst``         lane       grt       -75.9     -30,879   -1.2       0        not run        after the full reroute
``seventh_pass.rst``         lane       route                                    0        35,589 /       passes 0 and 1 of the
                                                                                          6,453          converging route; stopped
``seventh_pass.rst``         lane       repair    -26.3     -2,094    +7.6       0        35,136         one-pass route, repair on
                                                                                                         the route; sign-off slack,
                                                                                                         rtl passes
``seventh_pass.rst``         top        cts       -81.9     -6,479    +8.3       not run  not run        on the lane's early views;
                                                                                                         1,935 hold buffers
``seventh_pass.rst``         top        grt       -57.6     -6,084    +8.3       952      not run        placement estimate
``seventh_pass.rst``         top        grt       -56.8     -5,666    -38.2      not read not run        input useful skew, not kept
``seventh_pass.rst``         top        grt                                      729      not run        36 um center channel, not
                                                                                                         kept (-181.8 ps after tree)
``eighth_pass.rst``          lane       grt       -77.1     -30,744   +1.0       0        not run        budgets read again after the
                                                                                                         estimate (L5)
``eighth_pass.rst``          lane       grt       -72.7     -31,207   -1.7       0        15,184 at 60%  one site of cell padding; pass
                                                                                                         0 within 2%, not kept
``eighth_pass.rst``          lane       route     -88.8     -29,034   -2.4       0        739            four passes, 1 h 47 min at 14
                                                                                                         threads; final without the
                                                                                                         repair (L6); sign-off 21
                                                                                                         checks pass
``eighth_pass.rst``          top        cts       -98.1     -9,786    +8.6       not run  not run        rotation at the center,
                                                                                                         seventh pass final lane views;
                                                                                                         4,111 hold buffers
``eighth_pass.rst``          top        grt                                      983      not run        rotation at the center
``eighth_pass.rst``          top        cts       -122.9    -2,890    +7.0       not run  not run        rotation at each buffer (L4);
                                                                                                         2,050 hold buffers
``eighth_pass.rst``          top        grt                                      865      not run        rotation at each buffer; kept
``ninth_pass.rst``           lane       repair    -33.4     -3,030    +8.2       0        689            repair on the route with its
                                                                                                         own extraction session (L6);
                                                                                                         final, sign-off's slack check
``ninth_pass.rst``           lane       eco grt   -110.2    -7,444    -28.3      not read not run        change order A, 75 cells;
                                                                                                         detailed route stopped for
                                                                                                         memory
``ninth_pass.rst``           top        cts       -111.1    -34,892   +8.7       not run  not run        eighth pass lane views
``ninth_pass.rst``           top        grt       -111.1    -34,868   +8.7       1,058    not run        placement estimate
``ninth_pass.rst``           top        final     -313.5    -216,276  -78.8      1,058    10,987         four passes, 3,933 s at 8
                                                                                                         threads; no repair stage;
                                                                                                         sign-off not run
``tenth_pass.rst``           lane       eco grt   -39.7     -5,832    -28.3      not read not run        change order A rebuilt, 78
                                                                                                         cells beside the release
                                                                                                         engine; equiv passes
``tenth_pass.rst``           lane       eco       -75.3     -3,619    +8.2       not read 1,945          change order A routed, two
                                                                                                         passes at 12 threads, 34.3 GB
``tenth_pass.rst``           top        repair    -348.3    -109,457  -29.4      not read 14,307         repair, then a full re-route
                                                                                                         after DRT-1231 (four passes);
                                                                                                         final and sign-off's slack
``eleventh_pass.rst``        top        grt       n/a       n/a       n/a        119      89,196 after   M8 trial beside the 1.6 um
                                                                                          one pass       mesh; route stopped; signals
                                                                                                         on M8 break the layer rule
``eleventh_pass.rst``        top        cts       -60.3     -2,070    +7.6       not run  not run        M8 trial, straps 0.48 um;
                                                                                                         reverted (signals on M8
                                                                                                         break the layer rule)
``eleventh_pass.rst``        top        grt       -159.5    -24,440   -20.2      0        not run        M8 trial, repair on the
                                                                                                         routes' estimate; reverted
``eleventh_pass.rst``        top        final     -154.3    -14,378   -74.3      0        6,605          M8 trial, no repair stage;
                                                                                                         sign-off: 1,531 nets on M8;
                                                                                                         reverted
``eleventh_pass.rst``        top        repair    -106.9    -4,323    -8.1       0        6,257          M8 trial, repair stage in
                                                                                                         a folder of its own;
                                                                                                         reverted
``eleventh_pass.rst``        lane       eco grt   -40.9     -5,740    -28.3      not read not run        change order A with the
                                                                                                         late enable (107 cells)
``twelfth_pass.rst``         top        cts       -135.1    -21,232   +8.2       not run  not run        tenth pass's settings, built
                                                                                                         again at 8 threads
``twelfth_pass.rst``         top        grt       -135.1    -21,245   +8.2       1,075    not run        placement estimate; center
                                                                                                         trunks' guides drawn again
``twelfth_pass.rst``         top        route     -347.4    -195,648  -97.6      1,075    9,642          four passes, 3,175 s at 8
                                                                                                         threads; extracted, before
                                                                                                         the repair stage
``twelfth_pass.rst``         top        repair    -137.8    -38,304   +6.6       not read not run        on the changed nets'
                                                                                                         estimate; its route stopped
                                                                                                         twice (DRT-1231) and was
                                                                                                         stopped by hand, diverging
``eco_a_registered.rst``     lane       eco grt   -37.6     -5,598    -28.3      not read not run        change order A's term
                                                                                                         registered, 85 cells; term
                                                                                                         +147.9 ps
``eco_a_registered.rst``     lane       eco       -33.5     -3,052    +8.2       not read 1,961          registered term routed, two
                                                                                                         passes at 4 threads; term
                                                                                                         +125.4 ps; sign-off 22 pass
``thirteenth_pass.rst``      top        cts       -135.1    -21,244   +8.2       not run  not run        two tree settings of the
                                                                                                         twelfth pass; 2,694 hold
                                                                                                         buffers
``thirteenth_pass.rst``      top        cts       -133.1    -17,795   +8.2       not run  not run        trial: tap repeaters 160 um
                                                                                                         apart; not kept
``thirteenth_pass.rst``      top        grt       -135.1    -21,245   +8.2       1,068    not run        placement estimate
``thirteenth_pass.rst``      top        route     -327.1    -189,886  -89.9      1,068    9,704          four passes, 2,821 s at 8
                                                                                                         threads; extracted, before
                                                                                                         the repair stage
``thirteenth_pass.rst``      top        repair    -56.0     -376      -2.6       not read 17,042         repair_design first; 197 hold
                                                                                                         buffers; full route from the
                                                                                                         guides
``thirteenth_pass.rst``      top        final     -314.4    -118,212  -48.1      not read 17,042         sign-off: 17,027 violations,
                                                                                                         274 slew pins, clock slew
                                                                                                         passes
``thirteenth_pass.rst``      top        repair    -85.9     -644      +10.0      not read not run        trial on the twelfth pass's
                                                                                                         route, hold buffers at 5%;
                                                                                                         stopped before its route
``thirteenth_pass.rst``      lane       cts       -50.0     -9,141    +4.8       not run  not run        trial: CLOCK_FAR_SINK=30
                                                                                                         moves rel_data[83] alone
``thirteenth_pass.rst``      lane       repair    -4.6      -20       +10.0      not read not run        trial on the ninth pass's
                                                                                                         route: 135 slew and load
                                                                                                         misses to 0; not routed
``thirteenth_pass.rst``      top        final     -329.9    -118,793  -49.1      not read 16,543         trial: the repaired top routed
                                                                                                         with the standing wires kept,
                                                                                                         in a session of its own
``thirteenth_pass.rst``      lane       cts       -50.0     -9,141    +4.8       not run  not run        CLOCK_FAR_SINK=30 in the
                                                                                                         build; 1,837 hold buffers
``thirteenth_pass.rst``      lane       grt       -79.3     -33,179   -6.1       0        not run        placement of the ninth pass;
                                                                                                         not routed in detail
``thirteenth_pass.rst``      top        eco       n/a       n/a       n/a        not read 12,197         change order B on the tenth
                                                                                                         pass's top with the
                                                                                                         registered term's lane views
``fourteenth_pass.rst``      top        repair    -498.0    -103,743  -21.4      not read not run        trial: the thirteenth pass's
                                                                                                         repair timed on its own
                                                                                                         global route
``fourteenth_pass.rst``      top        repair    -270.8    -80,388   -19.7      not read not run        trial: three rounds, global
                                                                                                         route in the repair's session
                                                                                                         (-202.3 by its own report);
                                                                                                         timed in a session of its own
``fourteenth_pass.rst``      top        repair    -273.0    -97,029   -19.5      not read not run        trial: one round, global route
                                                                                                         in a session of its own
                                                                                                         (REPAIR_GLOBAL_ROUNDS=1)
``fourteenth_pass.rst``      top        repair    -333.7    -97,295   -13.0      not read not run        trial: the same, two rounds
``fourteenth_pass.rst``      lane       route     -102.2    -31,700   -1.9       0        772            four passes, 2 h 20 min at 8
                                                                                                         threads; extracted
``fourteenth_pass.rst``      lane       repair    -3.3      -3        +10.0      not read 811            repair_design first; routed
                                                                                                         from the guides at 12 threads
``fourteenth_pass.rst``      lane       final     -62.3     -6,970    +6.9       not read 811            sign-off: 582 violations,
                                                                                                         clock slew passes, 4 slew pins
``fifteenth_pass.rst``       lane       place     -5.0      -56       -7.4       not run  not run        17f707e, 244 x 122 um, 47%
``fifteenth_pass.rst``       lane       cts       -44.4     -6,241    +6.5       not run  not run        17f707e
``fifteenth_pass.rst``       lane       grt       -117.4    -15,192   -3.0       0        not run        after the full reroute (-59.7
                                                                                                         on the repair's estimate); 50%
``fifteenth_pass.rst``       top on     grt       -115.8    -26,510   -7.8       816      not run        17f707e; placement estimate;
                             the lane's                                                                  73% with the lanes
                             grt views
``sixteenth_pass.rst``       top on     place     -61.9     -1,178    -74.7      not run  not run        6663e78 (host reset tree);
                             the lane's                                                                  40,630 cells, 73% with the
                             grt views                                                                   lanes
``sixteenth_pass.rst``       top on     cts       -80.4     -11,115   -10.9      not run  not run        6663e78; host reset paths
                             the lane's                                                                  +201.9 ps at worst
                             grt views
``sixteenth_pass.rst``       top on     grt                                      919      not run        6663e78; 627 of the report's
                             the lane's                                                                  834 in the north band
                             grt views
``sixteenth_pass.rst``       top on     grt                                      864      not run        trial: ingress pins within 60
                             the lane's                                                                  um of the center (110); tree
                             grt views                                                                   -97.2 ps; not kept
``sixteenth_pass.rst``       lane       route     -69.4     -6,165    -5.2       0        1,098          four passes, 2 h 56 min at 8
                                                                                                         threads; extracted
``sixteenth_pass.rst``       lane       repair    -10.0     -52       +10.0      not read not run        placement estimate; -26.2 on
                                                                                                         the stage's global route; its
                                                                                                         route stopped in its second
                                                                                                         pass
``sixteenth_pass.rst``       lane       repair    -30.4     -1,180    +10.0      not read not run        trial: one round on the global
                                                                                                         route (124 cells); not kept
``seventeenth_pass.rst``     lane       place     -4.5      -54       -6.4       not run  not run        2023f7c (three mends);
                                                                                                         60,939 cells at synthesis
``seventeenth_pass.rst``     lane       cts       -56.5     -14,819   +8.9       not run  not run        2023f7c
``seventeenth_pass.rst``     lane       grt       -94.6     -40,289   +0.4       0        not run        2023f7c; after the stage's
                                                                                                         repair
``seventeenth_pass.rst``     lane       route     -87.7     -31,360   -7.8       0        786            four passes, 2 h 54 min at 8
                                                                                                         threads; extracted
``seventeenth_pass.rst``     lane       repair    -34.4     -822      +10.0      not read not run        placement estimate; 1,453
                                                                                                         cells; its route was running
``seventeenth_pass.rst``     top on     place     -11.0     -62       -35.8      not run  not run        2023f7c; 41,611 cells, 73%
                             the lane's                                                                  with the lanes
                             grt views
``seventeenth_pass.rst``     top on     cts       -25.9     -1,036    +1.4       not run  not run        2023f7c; holding buffer to
                             the lane's                                                                  holding buffer
                             grt views
``seventeenth_pass.rst``     top on     grt                                      994      not run        2023f7c; M2 257, M4 292,
                             the lane's                                                                  M6 413
                             grt views
``eighteenth_pass.rst``      lane       final     -57.4     -3,567    +5.0       0        784            2023f7c; extracted; 9 slew
                                                                                                         pins; sign-off: 20 checks
                                                                                                         pass, rtl fails (L8)
``eighteenth_pass.rst``      top        place     -276.1    -2,403    -32.5      not run  not run        2023f7c, final lane views; a
                                                                                                         scan hop on a held trunk net
``eighteenth_pass.rst``      top        cts       -266.0    -16,053   -3.5       not run  not run        6,671 hold buffers
``eighteenth_pass.rst``      top        grt                                      1,102    not run        M2 293, M4 252, M6 534
``eighteenth_pass.rst``      top        place     -9.0      -36       -32.5      not run  not run        scan hop buffered
``eighteenth_pass.rst``      top        cts       -53.2     -6,008    +8.7       not run  not run        HB1 to HB4 for hold; 3,706
                                                                                                         hold buffers
``eighteenth_pass.rst``      top        grt                                      975      not run        M2 243, M4 230, M6 492
``eighteenth_pass.rst``      lane       place     -4.0      -20       -5.8       not run  not run        c41730c (packed bad_group);
                                                                                                         60,856 cells at synthesis
``eighteenth_pass.rst``      lane       cts       -30.0     -4,250    +2.7       not run  not run        c41730c
``eighteenth_pass.rst``      lane       grt       -61.0     -21,263   -8.7       0        not run        c41730c; after the stage's
                                                                                                         repair
``eighteenth_pass.rst``      lane       route     -71.9     -13,562   -8.4       0        852            four passes, 2 h 0 min at 12
                                                                                                         threads; extracted
``eighteenth_pass.rst``      lane       repair    0.0       0         +10.0      not read not run        placement estimate; 973
                                                                                                         cells; its route was running
``nineteenth_pass.rst``      lane       final     -18.0     -650      +3.6       0        993            c41730c, the eighteenth
                                                                                                         pass's build; sign-off: 21
                                                                                                         checks pass, rtl among them
``nineteenth_pass.rst``      lane       place     -4.0      -20       -5.8       not run  not run        c41730c built again from an
                                                                                                         empty folder; as eighteenth
``nineteenth_pass.rst``      lane       cts       -30.0     -4,250    +2.7       not run  not run        as eighteenth
``nineteenth_pass.rst``      lane       grt       -62.2     -18,531   -11.8      0        not run        after the stage's repair
``nineteenth_pass.rst``      lane       route     -54.3     -9,707    -10.3      0        832            four passes, 1 h 48 min at 12
                                                                                                         threads; extracted
``nineteenth_pass.rst``      lane       repair    +0.2      0         +10.0      not read not run        placement estimate; 1,083
                                                                                                         cells, 2,435 nets
``nineteenth_pass.rst``      top        place     -14.1     -146      -48.4      not run  not run        on this pass's lane grt views
``nineteenth_pass.rst``      top        cts       -62.7     -3,967    +7.6       not run  not run        4,055 hold buffers
``nineteenth_pass.rst``      top        grt                                      1,002    not run        M2 255, M4 281, M6 463; all
                                                                                                         horizontal, 646 in the north
                                                                                                         band
``nineteenth_pass.rst``      lane       final     -12.7     -521      +4.7       0        817            c41730c rebuilt; repair route
                                                                                                         from the guides; 4 slew pins;
                                                                                                         sign-off: 21 checks pass, 530
                                                                                                         routing violations
============================ ========== ========= ========= ========= ========== ======== ============== ==============================

.. [1] from a global route run by hand on the placed lane, not a flow stage

``signoff.csv`` is written by ``signoff run --record`` (the whole runs of
``second_pass.rst``) and holds the figures that sign-off's ``record``
check compares; it is not edited by hand.

Summary of the passes
---------------------

The first five passes are told in their records. From the sixth on:

The sixth pass (``runs/sixth_pass.rst``) builds the top's clock tree from the
data flow: the lanes on a repeated tree of their own from the port, the
bands' registers on taps of a binary repeater tree. The seventh pass
(``runs/seventh_pass.rst``) rebuilt both levels from an empty build folder.
The lane, with the synthesis settings that prove every register, reaches
global routing at -75.9 ps with no overflow (-237.6 ps in the sixth pass);
its converging detailed route was at 6,453 violations after two passes
(1 h 40 min) and was stopped for time, and a one-pass route (35,589
violations) was taken through the new repair stage on the routed database
(``make lane-repair``), which took setup from -87.8 to -26.3 ps and hold
from -2.4 to +7.6 ps on the extracted layout (``runs/lane_final_seventh.txt``). The top, on the lane's early views, reads -81.9 ps after the tree
with 1,935 hold buffers and -57.6 ps at global route, where it still
overflows by 952 around the die center (finding L4 in
``doc/design_review.rst``), so it has no detailed route of this pass.

The eighth pass (``runs/eighth_pass.rst``) moves the ingress word's rotation
into each holding buffer (finding L4): the top's global-route overflow falls
from 983 to 865 and its hold buffers from 4,111 to 2,050 on the same lane
views; the top was not routed in detail. The lane's detailed route, now
bounded to four passes, left 739 violations (1 h 47 min on 14 threads); the
repair stage's route went wrong on it (finding L6), so the final lane has
no repair: setup -88.8 ps, hold -2.4 ps, and a whole sign-off run passes 21
checks, with gatesim passing 20 of 20 once the holding buffer's assertion
waits for the reset.

The ninth pass (``runs/ninth_pass.rst``) finds the cause of finding L6: the
repair stage extracted the route in the same session as its detailed
route, and the extraction reorders every net's wires, which the router then
misread (1,269,154 violations at 30% of a first pass against 950 without
the extraction). The route's parasitics now come from a session of their
own, and untouched nets keep their guides. The repaired lane routes in four
passes to 689 violations and its final database reads -33.4 ps setup at SS
(240 endpoints) and +8.2 ps hold, against -88.8 and -2.4 on the eighth
pass; the change order A provision passes (61.3 and 62.4 ps against 60).
Change order A's ECO on it places 75 cells and misses by 110.2 ps on the
global routes (its compare), and its detailed route did not fit in memory
beside the top's. The top of the L4 RTL was routed in detail for the first
time (four passes, 10,987 violations, 4,875 of them on M6) and its final
stage, without the repair, reads -313.5 ps setup and -78.8 ps hold; no
sign-off run was made on it.

The tenth pass (``runs/tenth_pass.rst``) rebuilds change order A's ECO from
its path report: the compare and the new flops now stand beside the release
engine's loads and the standing threshold gate is kept, which takes the
term from -110.2 to -39.7 ps on the global routes (-75.3 ps after the
detailed route and extraction); sign-off's equivalence check caught a first
try that hung the new flops on a gated leaf. Both change orders are routed
in detail and their views built; change order B's first run failed the
gate-level priority run, which found a missing start bit in the frozen
arbiter, and its second passes it. The top's repair stage ran on its route
for the first time: hold from -78.8 to -29.4 ps and total setup from -216
to -109 ns, but a pin without access made the route start over from its
guides, and the worst setup is -348.3 ps through the trunks' wires. The
ECO route now reads such pins from the router's output and reroutes only
their nets.

The eleventh pass (``runs/eleventh_pass.rst``) finds why the top's trunks
are slow: a fifth of them left M6 for M2 in the south band. A trial routed
the top's signals on M8 as well, between M8 supply straps narrowed to 0.48
um: no overflow, 6,605 router violations and -154.3 ps of setup on its
route (-106.9 ps after the repair stage). But the requirements give the
top M1 to M7 for signals and M8 and M9 to power, and sign-off's routing
check found 1,531 nets above M7, so the change was reverted and the base
top stays the tenth pass's. The trial's figures stand in the record only.
Change order B's whole sign-off run and the analysis of change order A's
term are from the same pass.

The twelfth pass (``runs/twelfth_pass.rst``) finds that M6 at the low trunks'
own rows was nearly empty: the global route's congestion iterations sent
them along the lanes' lower edge, where the routing cells that straddle the
edge offer every layer. The flow now draws the center trunks' guides along
their own rows after the global route (``flow/trunk_guides.tcl``). On the
top built again with it, no center trunk runs below the lanes (343 on the
tenth pass's route) and the route ends its fourth pass at 9,642 violations
against 10,987, but setup on the extracted route is -347.4 ps against
-313.5 ps: the worst path now runs between two holding buffers and loses
163 ps to the band tree's skew and the 5% derate on about 700 ps of
unshared clock path (finding L2). Its repair stage did not finish in the
pass (its route stopped twice at a pin without access and started over),
so the base top in the build and in the hand-off is still the tenth
pass's, while ``make`` now builds the twelfth pass's flow. Change order A's
term is now a register loaded a cycle ahead, and meets timing with +125.4
ps.

The thirteenth pass (``runs/thirteenth_pass.rst``) routes the top on the
twelfth pass's two tree settings, and the repair stage on the route now
repairs slew and load first (``repair_design`` on the extracted route) and
then routes the whole top from its guides. Sign-off on that top: the clock
slew miss is closed, slew misses fall from 2,861 pins to 274, and setup
reads -314.4 ps against -348.3 ps, but the full route loses most of the
repair's gain (-56.0 ps on its estimate) and leaves 17,027 router
violations; a trial route that kept the standing wires read the same, so
the repair's estimate of the nets it changes is what misleads it (finding
L6). Change order B was built again on the registered term's lane views
and signed off in full on the tenth pass's top.

The fourteenth pass (``runs/fourteenth_pass.rst``) times the repaired top
on the repair's own global route: -496.8 ps against -56.0 ps on the
placement estimate, with the same worst path as sign-off, which confirms
finding L6. One more repair round, timed on a global route run in a
session of its own, takes it to -273.0 ps, and the top takes that round
from its next build; a second round gains nothing. The lane was routed
again with the thirteenth pass's tree setting and ``repair_design`` on its
route: its clock slew miss is closed and its slew pins fall from 120 to 4,
but setup reads -62.3 ps (-33.4 ps before), its repair routes from its
guides at once like the top's, and the top and change order A were not
built again on it.

The fifteenth pass (``runs/fifteenth_pass.rst``) mends seven defects of the
frozen RTL found by running the top level against the interface description
(design review D1 to D7), each with a bench run that fails before and passes
after, and starts both levels again from synthesis on a replaced machine.
The lane reaches its global route at -117.4 ps (-79.3 ps before). A top on
views from that global route shows the core reset paths with over 200 ps to
spare, where the thirteenth pass's routed top missed by 314.4 ps, and the
host reset, which still fans out from one flop, 35.9 ps short at the tree
stage. The lane's detailed route was still running when the pass landed.

The sixteenth pass (``runs/sixteenth_pass.rst``) gives the host reset a
kept flop per region, which takes its worst path at the top's tree stage
from -35.9 to +201.9 ps and the top's worst setup there from -115.8 to
-80.4 ps. The lane's route reads -69.4 ps once extracted, and its repair
-26.2 ps on the stage's own global route; the repair rounds on that route
had repaired nothing with a setting of 1, which the pass mends. Sign-off's
listed runs now take in the scenarios of the runs added for the mends,
and its mutants catch 19 and 20 of 20 of the control draws.

The seventeenth pass (``runs/seventeenth_pass.rst``) mends three more
defects found at the top level (design review D8 to D10), each with a bench
case that fails before the mend, and makes change order B's patch apply
again. The lane of the new RTL reaches its global route at -94.6 ps with no
overflow, and a top on its views reads -25.9 ps after the tree, with the
north band's overflow (994) still open.

The eighteenth pass (``runs/eighteenth_pass.rst``) finishes that lane
(-57.4 ps, 784 router violations) and signs it off: 20 checks pass, and the
register proof fails on a slot manager array that synthesis had widened
into two memory words (finding L8), which commit c41730c mends in the RTL.
The top on the lane's views found a scan hop that loaded a held trunk net
(-266.0 ps after the tree) and about 1,300 short delay cells on the ``rx_``
inputs at the north band's center; with the hop buffered and the longer
delay cells freed, the tree reads -53.2 ps with 3,706 hold buffers against
6,671, and the global route's overflow falls from 1,102 to 975. The lane is
built again from synthesis on the mended RTL.

The nineteenth pass (``runs/nineteenth_pass.rst``) records that lane's end
(-18.0 ps, 687 routing violations at sign-off, the register proof passing)
and, with the build folder gone, builds it again from an empty folder:
synthesis, placement and the tree repeat to the ps, the global route
differs by a few ps, and the final lane reads -12.7 ps with 530 routing
violations at sign-off; ``signoff run --record`` passes 21 checks. The top
on that lane's global-route views overflows by 1,002, all of it horizontal,
where the ingress word meets the center channel (finding L4). The repair
stage's route can now reroute the nets of the route's own violations,
which change order A takes first.
