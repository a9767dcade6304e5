Runs
====

One row per run that decided something. Figures are at SS (0.63 V, 100 C) in ``func`` with 5% OCV
and 28 ps setup uncertainty, hold at FF, unless a row says otherwise. Placed figures use the
placement parasitic estimate; routed figures use extracted parasitics. The memories have a
typical-only Liberty view, so every figure that crosses them is an estimate.

===  ===========  ================  ===========  ==========  ========  ========  ======  =================  ============================
run  level        stage reached     WNS (ps)     TNS (ps)    hold      overflow  DRC     cells / util.      record
===  ===========  ================  ===========  ==========  ========  ========  ======  =================  ============================
r01  efex_scorer  placement         -8.6         -106        n/a       n/a       n/a     17,784 / 55.9%     ``r01_mac_lanes`` (24 lanes)
r02  efex_scorer  placement         -18.4        -2,121      n/a       n/a       n/a     19,088 / 54.1%     ``r01_mac_lanes`` (32 lanes)
r03  efex_scorer  placement         -6.7         -27         n/a       n/a       n/a     19,025 / 53.8%     ``r03_scorer_repair``
r04  efex_scorer  final (trial)     +0.8         0           +2.1 FF   0         0       21,009 / 58.4%     ``r04_scorer_trial_route``
r05  efex_top     global placement  -865         -5,578,640  n/a       n/a       n/a     56,859 synth       ``r05_top_channels``
r06  efex_top     placement         -104.3       -2,180      n/a       n/a       n/a     85,273 / 58.3%     ``r05_top_channels``
r07  efex_scorer  final             -79.1        -321        +9.8 FF   0         0       22,705 / 57.8%     ``r07_scorer_final``
r08  efex_scorer  ECO on final      +5.5         0           +12.8 FF  0         0       22,773 / 57.9%     ``r08_scorer_eco``
r09  efex_top     clock tree        -329.0       -49,812     -196 FF   n/a       n/a     87,395 / failed    ``r09_top_cts``
r10  efex_scorer  grid (measured)   n/a          n/a         n/a       n/a       n/a     IR 0.17% / 0.20%   ``r10_scorer_grid``
r11  efex_scorer  final, new grid   -50.8        -82         +11.0 FF  0         0       22,718 / 57.9%     ``r08_scorer_eco``
r12  efex_scorer  ECO on final      +3.6         0           +11.5 FF  0         0       22,782 / 57.9%     ``r08_scorer_eco``
r13  efex_top     placement         -80.0        -5,160      n/a       n/a       n/a     85,412 / 58.4%     ``r13_top_place_again``
r14  efex_scorer  ECO by flavour    +10.6        0           +11.0 FF  0         0       22,718 / 57.9%     ``r14_scorer_slew_round``
r15  efex_top     clock tree        -95.0 flow   -5,630      -119 FF   n/a       n/a     87,217 / 83.3%     ``r15_top_cts``
r16  efex_top     final (1st pass)  -197.9 flow  -64,206     -166 FF   46,561    26,174  87,217 / 83.3%     ``r16_top_route``
r17  efex_top     placement         -41.6        -302        n/a       n/a       n/a     85,293 / 56.7%     ``r17_top_second_pass``
r18  efex_top     clock tree        -78.5 flow   -3,695      +5.1 FF   n/a       n/a     95,679 / 84.1%     ``r17_top_second_pass``
r19  efex_top     final (2nd pass)  -157.5       -40,460     -71.2 FF  29,990    7,361   95,679 / 84.1%     ``r17_top_second_pass``
r20  efex_top     placement         -28.4        -245        n/a       21,903 G  n/a     86,103 / 83.0%     ``r20_top_third_pass``
r20  efex_top     clock tree        -34.4 flow   -266        +8.2 FF   n/a       n/a     92,589 / 83.9%     ``r20_top_third_pass``
r20  efex_top     global route      -97.4 flow   -7,457      -39.2 FF  39,545    n/a     92,589 / 83.9%     ``r20_top_third_pass``
r21  efex_top     final (3rd pass)  -98.0        -13,480     -64.6 FF  39,545    7,259   92,589 / 83.9%     ``r20_top_third_pass``
r22  efex_top     placement trial   failed       n/a         n/a       n/a       n/a     GPL-0301           ``r20_top_third_pass``
r23  efex_scorer  ECO on final      +10.5        0           +8.3 FF   0         0       22,495 / 57.8%     ``r23_fourth_pass`` (7_eco)
r23  efex_scorer  rerouting ECO     +9.0         0           +5.2 FF   0         0       8_eco              ``r23_fourth_pass`` (8_eco)
r26  efex_scorer  global route      n/a          n/a         n/a       369       n/a     23,015 / 58.3%     ``r23_fourth_pass`` (trial)
r24  efex_top     clock tree        -70.8 flow   -2,150      +6.9 FF   28,118 G  n/a     83,512 / 81.9%     ``r23_fourth_pass``
r25  efex_top     placement         -94.1        -771        n/a       n/a       n/a     76,553 / 81.0%     ``r23_fourth_pass``
r25  efex_top     clock tree        -63.9 flow   -1,746      +6.9 FF   n/a       n/a     83,696 / 82.0%     ``r23_fourth_pass``
r25  efex_top     global route      -150.7 flow  -16,055     -58.0 FF  27,463    n/a     83,696 / 82.0%     ``r23_fourth_pass``
r25  efex_top     final (4th pass)  -113.3       -11,940     -60.5 FF  27,463    5,213   83,696 / 82.0%     ``r23_fourth_pass``
r27  efex_top     place (trial)     -19.7        -56         n/a       26,540 G  n/a     75,180 / 81.0%     ``r27_fifth_pass`` (3 strips kept free)
r28  efex_top     place (trial)     -30.9        -465        n/a       26,960 G  n/a     74,607 / 81.0%     ``r27_fifth_pass`` (4 strips kept free)
r29  efex_top     place (trial)     -25.9        -115        n/a       29,790 G  n/a     76,866 / 81.0%     ``r27_fifth_pass`` (no keep-out)
r30  efex_top     place (trial)     -50.7        -375        n/a       24,792 G  n/a     76,307 / 81.0%     ``r27_fifth_pass`` (upper channel free)
r31  efex_top     placement         -50.7        -375        n/a       n/a       n/a     76,307 / 81.0%     ``r27_fifth_pass``
r31  efex_top     clock tree        -45.8        -804        +7.9 FF   n/a       n/a     82,711 / 81.9%     ``r27_fifth_pass``
r31  efex_top     global route      -98.7 flow   -5,394      -41.7 FF  25,204    n/a     82,711 / 81.9%     ``r27_fifth_pass``
r31  efex_top     final (5th pass)  -231.8       -20,235     -86.9 FF  25,204    2,456   82,711 / 81.9%     ``r27_fifth_pass``
r31  efex_top     sign-off, finish  -231.8       -21,330     -86.9 FF  n/a       2,678   82,711 / 81.9%     ``r27_fifth_pass`` (finish stage)
r32  efex_top     detailed route    stopped      n/a         n/a       25,204    96,403  82,711 / 81.9%     ``r32_sixth_pass`` (iteration 0)
r33  efex_top     global route      -98.7 flow   -5,394      -41.7 FF  25,204    n/a     82,711 / 81.9%     ``r32_sixth_pass``
r33  efex_top     final (6th pass)  -78.2        -11,381     -34.0 FF  25,204    1,073   82,711 / 81.9%     ``r32_sixth_pass``
r33  efex_top     ECO (stopped)     -8.0 own     -8          +5.0 FF   n/a       15,862  n/a                ``r32_sixth_pass`` (iteration 1)
r33  efex_top     sign-off, finish  -79.9        -12,400     -34.0 FF  n/a       1,073   82,711 / 81.9%     ``r32_sixth_pass`` (finish stage)
r34  efex_top     place (trials)    stopped      n/a         n/a       n/a       n/a     n/a                ``r34_seventh_pass`` (formatter)
r34  efex_top     placement         -332.3 flow  -9,999      n/a       n/a       n/a     76,298 / 81.0%     ``r34_seventh_pass`` (TOB free)
r34  efex_top     global route      -96.1 flow   -8,468      -54.6 FF  27,689    n/a     83,888 / 82.1%     ``r34_seventh_pass`` (r34d)
r34  efex_top     global route      -186.1 flow  -4,382      -124.6    27,512    n/a     83,509 / 82.0%     ``r34_seventh_pass`` (r34e)
r33  efex_top     ECO, whole route  -112.6       -1,595      -3.3 FF   n/a       422     83,304 / 82.0%     ``r34_seventh_pass`` (7_eco)
r33  efex_top     sign-off, ECO     -114.8       -2,406      -1.4 FF   n/a       425     83,304 / 82.0%     ``r34_seventh_pass`` (r33e)
r35  efex_top     held ECO, 1st     -214.5       -2,702      -31.9 FF  n/a       +116    83,387 / 82.0%     ``r35_eighth_pass`` (sizing)
r35  efex_top     held route trial  stopped      n/a         n/a       n/a       7,846   n/a                ``r35_eighth_pass`` (markers)
r35  efex_top     held ECO, 2nd     -197.9       -533        -21.9 FF  n/a       +73     83,387 / 82.0%     ``r35_eighth_pass`` (buffers)
r35  efex_top     ECO, flavours     -46.6        -120        -8.8 FF   n/a       422     83,304 / 82.0%     ``r35_eighth_pass`` (8_eco)
r35  efex_top     sign-off, 8_eco   -35.7        -780        -1.4 FF   n/a       425     83,304 / 82.0%     ``r35_eighth_pass`` (r35e)
r35  efex_top     ECO, unbuffered   -46.6        -74         -8.8 FF   n/a       +0      83,226 / 82.0%     ``r35_eighth_pass`` (8_eco)
r35  efex_top     sign-off, final   -25.5        -209        -1.4 FF   n/a       439     83,226 / 82.0%     ``r35_eighth_pass`` (r35f)
r36  efex_top     held ECO, trials  stopped      n/a         n/a       n/a       86, 68  n/a                ``r36_ninth_pass`` (splits)
r36  efex_top     ECO, mends        -46.6 flow   -74         -8.7 FF   n/a       +0      83,232 / 82.0%     ``r36_ninth_pass`` (9_eco)
r36  efex_top     sign-off, first   -25.7        -29         +1.0 FF   n/a       446     83,232 / 82.0%     ``r36_ninth_pass`` (r36a)
r36  efex_top     sign-off, third   -26.5        -26         +1.0 FF   n/a       453     83,232 / 82.0%     ``r36_ninth_pass`` (r36b)
r36  efex_top     ECO, 4th round    -46.6 flow   -74         -8.7 FF   n/a       +0      83,234 / 82.0%     ``r36_ninth_pass`` (10_eco)
r36  efex_top     sign-off, final   -26.0        -26         +1.0 FF   n/a       460     83,234 / 82.0%     ``r36_ninth_pass`` (r36c)
r37  efex_top     held ECO, trials  stopped      n/a         -89.7 FF  n/a       48      n/a                ``r37_tenth_pass`` (forms)
r37  efex_top     ECO, scan stages  +0.9 flow    0           +1.0 FF   n/a       +0      83,267 / 82.0%     ``r37_tenth_pass`` (11_eco)
r37  efex_top     sign-off, 11_eco  +0.9         0           +1.0 FF   n/a       501     83,267 / 82.0%     ``r37_tenth_pass`` (r37)
r37  efex_top     ECO, flat margin  +0.9 flow    0           +5.2 FF   n/a       +0      83,269 / 82.0%     ``r37_tenth_pass`` (12_eco)
r37  efex_top     sign-off, final   +0.9         0           +5.2 FF   n/a       503     83,269 / 82.0%     ``r37_tenth_pass`` (r37b)
r38  efex_scorer  clean rebuild     +9.0         0           +5.2 FF   0         0       same as r23        ``r38_clock_report`` (clone)
r38  efex_scorer  sign-off, again   +9.0         0           +5.2 FF   0         0       same as r23        ``r38_clock_report`` (record)
r38  efex_top     own clock report  n/a          n/a         n/a       n/a       n/a     skew 215.2 ps      ``r38_clock_report``
r39  efex_top     tree (trial)      n/a          n/a         n/a       n/a       n/a     skew 129.8 ps      ``r39_clock_rebalance`` (bare tree)
r39  efex_top     clock tree        -65.1 flow   -2,009      +9.4 FF   n/a       n/a     82,867 / 82.0%     ``r39_clock_rebalance`` (repairs)
r40  efex_scorer  sign-off (clone)  +9.0         0           +5.2 FF   0         0       same as r23        ``r40_release`` (clone)
r40  efex_top     ECO, whole route  -123.2       -1,520      +0.6 FF   n/a       283     83,304 / 82.0%     ``r40_release`` (7_eco)
r40  efex_top     ECO, 6th (final)  +0.0 flow    0           +4.0 FF   n/a       +0      83,273 / 82.0%     ``r40_release`` (12_eco)
r40  efex_top     sign-off (clone)  +2.1         0           +4.0 FF   n/a       370     83,273 / 82.0%     ``r40_release`` (release)
r41  efex_scorer  sign-off (clone)  +9.0         0           +5.2 FF   0         0       same as r23        ``r40_release`` (third part)
r41  efex_top     sign-off (clone)  +2.1         0           +4.0 FF   n/a       370     83,273 / 82.0%     ``r40_release`` (third part)
r41  efex_top     own flat timing   +4.66        0           +0.87 FF  n/a       n/a     skew 214.8 ps      ``r40_release`` (own scripts)
r42  efex_top     global rt probe   n/a          n/a         n/a       25,204    n/a     flow form          ``r42_global_route_probe``
r42  efex_top     global rt probe   n/a          n/a         n/a       26,168    n/a     partitions off     ``r42_global_route_probe``
r42  efex_top     global rt probe   n/a          n/a         n/a       731       n/a     M8 for signals     ``r42_global_route_probe``
r43  efex_top     place (trial)     -357.3 flow  -8,794      n/a       n/a       n/a     DPL-0036, 39       ``r43_lower_channel_free`` (channel free)
r43  efex_top     placement         -296.8 flow  -11,915     n/a       n/a       n/a     77,425             ``r43_lower_channel_free`` (north part)
r43  efex_top     clock tree        -259.3 flow  -1,090      +9.8 FF   n/a       n/a     84,128             ``r43_lower_channel_free`` (north part)
r43  efex_top     global rt probe   n/a          n/a         n/a       80,725    n/a     84,128             ``r43_lower_channel_free`` (north part)
r44  efex_scorer  tree (trial)      -1.0 flow    -1.1        +14.9 FF  n/a       n/a     skew 170.4 ps      ``r44_clock_gate_trial`` (base)
r44  efex_scorer  tree (trial)      +0.4 flow    0.0         +14.7 FF  n/a       n/a     skew 90.3 ps       ``r44_clock_gate_trial`` (leaves)
r44  efex_scorer  tree (trial)      -0.2 flow    -0.2        +15.0 FF  n/a       n/a     skew 85.1 ps       ``r44_clock_gate_trial`` (ICGx4DC)
r44  efex_scorer  tree (trial)      0.0 flow     0.0         +14.7 FF  n/a       n/a     skew 115.6 ps      ``r44_clock_gate_trial`` (level2)
r44  efex_scorer  tree (trial)      0.0 flow     0.0         +14.7 FF  n/a       n/a     skew 103.4 ps      ``r44_clock_gate_trial`` (rebalance)
r44  efex_scorer  tree (trial)      -1.4 flow    -3.4        +14.4 FF  n/a       n/a     skew 133.8 ps      ``r44_clock_gate_trial`` (clusters)
r45  efex_top     placement probe   n/a          n/a         n/a       n/a       n/a     queues by bank     ``r45_queue_spread``
r46  efex_top     global rt probe   n/a          n/a         n/a       20,252    n/a     banks' M6 free     ``r46_m6_capacity``
r46  efex_top     global rt probe   n/a          n/a         n/a       18,197    n/a     M6 at full         ``r46_m6_capacity``
r46  efex_top     global rt probe   n/a          n/a         n/a       18,083    n/a     both               ``r46_m6_capacity``
r46  efex_top     route (trial)     n/a          n/a         n/a       18,197    1,149   M6 at full         ``r46_m6_capacity`` (route stage)
r47  efex_scorer  sign-off (new)    +9.0         0           +5.2 FF   0         0       same as r23        ``r47_finder_relayout``
r47  efex_top     clock tree        -304.9 flow  -3,708      +6.7 FF   n/a       n/a     83.3% (1st form)   ``r47_finder_relayout`` (stopped)
r47  efex_top     placement         -435.8       -214,132    n/a       n/a       n/a     83.2% (2nd form)   ``r47_finder_relayout`` (stopped)
r47  efex_top     placement         -71.0        -402        n/a       n/a       n/a     61,229 synth       ``r47_finder_relayout`` (3rd form)
r47  efex_top     clock tree        -44.9 flow   -396        +8.8 FF   n/a       n/a     82.9%              ``r47_finder_relayout`` (3rd form)
r47  efex_top     global route      n/a          n/a         n/a       75,767    n/a     DR iter 0 135,816  ``r47_finder_relayout`` (3rd form)
r47  efex_top     route (stopped)   n/a          n/a         n/a       75,767    n/a     DR iter 1 61,869   ``r47_finder_relayout`` (3rd form)
r48  efex_top     placement         -21.1        -91         n/a       18,400    n/a     0.78, north free   ``r48_north_strip`` (probe overflow)
r48  efex_top     clock tree        -87.1 flow   -4,860      +2.7 FF   n/a       n/a     86,022 / 82.6%     ``r48_north_strip``
r48  efex_top     final (4 iter.)   -134.8       -17,755     -66.3 FF  21,897    12,470  86,022 / 82.6%     ``r48_north_strip``
r48  efex_top     clock tree        -125.4 flow  -2,595      +7.9 FF   35,297    n/a     0.70, north free   ``r48_north_strip`` (trial)
r49  efex_top     placement         -18.3        -71         n/a       n/a       n/a     62,449 synth       ``r49_bank_reads`` (0.78)
r49  efex_top     clock tree        n/a          n/a         n/a       n/a       n/a     DPL-0036           ``r49_bank_reads`` (0.78, failed twice)
r49  efex_top     clock tree        -64.0 flow   -1,094      -0.6 FF   37,070    n/a     0.70, trial        ``r49_bank_reads`` (probe overflow)
r50  efex_top     final (4 iter.)   -126.7       -17,885     -89.1 FF  37,070    15,011  86,651 / 83.0%     ``r50_mouth_density`` (0.70)
r50  efex_top     clock tree        -57.6 flow   -759        -0.3 FF   30,579    n/a     0.72, trial        ``r50_mouth_density`` (probe overflow)
r50  efex_top     clock tree        -30.6 flow   -211        -1.1 FF   29,356    n/a     0.74, trial        ``r50_mouth_density`` (probe overflow)
r50  efex_top     clock tree        n/a          n/a         n/a       n/a       n/a     0.76, DPL-0036     ``r50_mouth_density`` (trial)
r51  efex_top     placement         -20.6        -141        n/a       n/a       n/a     0.74               ``r51_density_074``
r51  efex_top     clock tree        -30.6 flow   -211        -1.1 FF   n/a       n/a     86,343 / 83.0%     ``r51_density_074``
r51  efex_top     final (4 iter.)   -170.9       -19,721     -111.7FF  29,356    6,620   86,343 / 83.0%     ``r51_density_074``
r52  efex_top     ECO (stopped)     -5.0 own     -5          -0.5 FF   n/a       4,130   n/a                ``r52_eco_legalization`` (iteration 10)
r53  efex_scorer  sign-off (new)    +9.0         0           +5.2 FF   0         0       same as r23        ``r53_rebuild``
r53  efex_top     clock tree        -30.6 flow   -211        -1.1 FF   n/a       n/a     86,343 / 83.0%     ``r53_rebuild``
r53  efex_top     final (iter. 0)   -177.3       -19,895     -111.2FF  29,356    69,757  86,343 / 83.0%     ``r53_rebuild``
r54  efex_scorer  sign-off (clean)  +9.0         0           +5.2 FF   0         0       same as r23        ``r54_clean_signoff``
r54  efex_top     clock tree        -30.6 flow   -211        -1.1 FF   n/a       n/a     86,343 / 83.0%     ``r54_clean_signoff``
r54  efex_top     clock tree        -68.1 flow   -1,959      -1.7 FF   n/a       n/a     89,402 / 83.3%     ``r54_clean_signoff`` (placed views)
r54  efex_top     final (iter. 0)   -186.2       -44,732     -105.4FF  30,544    82,290  89,402 / 83.3%     ``r54_clean_signoff`` (placed views)
r54  efex_top     ECO (RSZ-0060)    -70.7 own    -3,340      -100.7FF  n/a       n/a     4,483 hold buf.    ``r54_clean_signoff`` (placed views)
r55  efex_top     final (iter. 0)   -177.3       -19,895     -111.2FF  29,356    69,757  86,343 / 83.0%     ``r55_first_eco_bound``
r55  efex_top     ECO, iter. 3      -22.5 own    -45         -3.6 FF   n/a       6,596   1,830 hold buf.    ``r55_first_eco_bound`` (stopped)
b01  bench        workload          n/a          n/a         n/a       n/a       n/a     10.10 cycles/seed  ``b01_throughput``
b02  bench        workload          n/a          n/a         n/a       n/a       n/a     7.60 cycles/seed   ``b01_throughput``
b03  bench        workload          n/a          n/a         n/a       n/a       n/a     10.00 cycles/seed  ``b03_window_words`` (no queue)
b04  bench        workload          n/a          n/a         n/a       n/a       n/a     8.43 cycles/seed   ``b03_window_words`` (4 halves)
b05  bench        workload          n/a          n/a         n/a       n/a       n/a     8.01 cycles/seed   ``b03_window_words`` (6 halves)
b06  bench        workload          n/a          n/a         n/a       n/a       n/a     7.52 cycles/seed   ``b03_window_words`` (8 halves)
b07  bench        workload          n/a          n/a         n/a       n/a       n/a     7.94 cycles/seed   ``r47_finder_relayout`` (window scan)
b07  bench        latency           n/a          n/a         n/a       n/a       n/a     99 cycles          ``r47_finder_relayout`` (118 before)
b08  bench        workload          n/a          n/a         n/a       n/a       n/a     6.69 cycles/seed   ``r49_bank_reads`` (reads ahead)
b08  bench        latency           n/a          n/a         n/a       n/a       n/a     78 cycles          ``r49_bank_reads`` (113 before)
===  ===========  ================  ===========  ==========  ========  ========  ======  =================  ============================

r04 ran on the 24-lane placement of r01, so it tested the back end, not the final partition.
r13's figures are in ``func`` on its placement; r15's are in the flow mode, which times the
test inputs too, and its utilization counts the macros. r15's and r16's hold is unrepaired,
since this pass leaves hold repair out at the top; r16's and r19's overflow is global routing's.
r19's setup and hold are sign-off's, in ``func``.
r20's placement overflow (G) is a trial global route of the placed database by the
three-dimensional router, its own measure; its global route row is the default router's on the
clock-tree database, before any repair.
r21's setup and hold are sign-off's, in ``func``. r22 held the bank-side flops in the spine band
and did not place.
r23's first row is the partition's threshold-voltage ECO on its new layout, in its own timing;
the second is sign-off's timing on the rerouting ECO. r24's overflow (G) is a probe global route
of its tree database with the flow's settings. r25's final setup and hold are sign-off's, in
``func``.
r27 to r30 are trials of the fifth pass on the changed seed finder, placed at four threads; their
overflow (G) is a global route of the placed database with the flow's settings. r31's placement
came out the same as r30's; its clock-tree row is in ``func`` on placement parasitics with the
stage's clock wire setting (hold from the stage's flow-mode report), and its final row is the
finish stage's own timing, in ``func`` and flow mode alike, before the top's ECO.
r31's sign-off row is sign-off's whole run on its finish stage (run r31f in the record); its DRC
column is sign-off's routing rule markers and its TNS sign-off's sum over the 596 missing
endpoints.
r32 and r33 rerun r31's route stage on its placement and tree with the second step of the guide
mender; r32 was stopped in the router's iteration 1, and its DRC column is iteration 0's
violations. r33's global-route row is the stage's report before the mender, as r31's. r33's ECO
row is the ECO's own session after its repairs, its DRC column the router's violations after
iteration 1 when it was stopped; its sign-off row is sign-off's whole run on the finish stage
(run r33f in the record).
r34's rows are trials of the seventh pass on r33's netlist: the formatter's placements (stopped
at global placement or legalization), the placement with the TOB registers free of their pins
(its WNS is the stage's own report in flow mode; r31's reads -368.1 ps there), and two forms of
the chains' ends on port-register branches, each to its global route (r34d a lead ahead of the
mean, r34e at the mean), whose setup is in flow mode. None was kept.
r33's ECO rows are the ECO of the seventh pass on r33's finish stage: its own session after the
whole new route (7_eco), and sign-off's whole run on it (run r33e), whose DRC column is
sign-off's routing rule markers and its TNS sign-off's sum over the 135 missing endpoints.
r35's rows are the top's second ECO on the first ECO's database (7_eco). Its two held-wire forms
with buffers are the stage's own session after their routes; their DRC column counts the
markers that the held route of their changed nets left, on top of the 422 that the held wires
keep. The marker trial's DRC column is the router's violations after iteration 3, when it was
stopped. The flavour form changes no wire; its sign-off row is sign-off's whole run on it (run
r35e), whose DRC column is sign-off's routing rule markers and its TNS sign-off's sum over the 78
missing endpoints. The kept form (8_eco) adds the removal of 78 hold buffers, whose merged nets
the held route left with no router marker; its sign-off (run r35f) counts 439 rule markers, and
its TNS sums the 28 register endpoints and ``scan_out[39]``.
r36's rows are the top's third ECO on the second one's database (8_eco). The trials' DRC column
is the router's violations after iteration 5 of the two forms stopped in their held route. The
kept form's own row is its session after its two routes in the flow's timing, whose port budgets
count from another register than sign-off's (+19.1 ps at SS); its DRC column counts the markers
that its routes left, on top of the 422 that the held wires keep. Its sign-off rows are the run
with one route (r36a, commit ``588eb6f``) and the run with two (r36b, commit ``f7aac14``), whose
DRC column is sign-off's routing rule markers and whose TNS is ``scan_out[39]`` with, for r36a,
three halo inputs. The fourth round (10_eco) is the same stage on 9_eco, and its sign-off (r36c,
commit ``56b5342``) is the top's final run.
r37's rows are the top's fifth and sixth ECOs, scan stages at the ports on the fourth round's
database (10_eco). The trials' row is the two forms stopped: the first's hold is its session's
worst at an input stage with no delay cell, the second's DRC column its router's violations
after iteration 6 with 40 markers' nets freed. The ECO rows are each stage's finish session,
whose port budgets count from a stage flop within 2.5 ps of sign-off's reference; their DRC
column counts the markers that their routes left, on top of the 422 that the held wires keep.
The sign-off rows are the runs on 11_eco (r37, commit ``9bf50b1``) and 12_eco (r37b, commit
``183855c``, the top's final run), whose DRC column is sign-off's routing rule markers and
whose WNS is the register setup at SS (every scan output meets its budget).
r38's rows are the partition built again from a clean clone of commit ``cfc9f1f`` with an
empty build folder, whose every netlist, DEF and view equals r23's byte for byte, and its
sign-off there and in the main checkout (with ``--record``); and the project's clock report on
the top's final database with the partitions' internal latency counted.
r39's rows are a trial on the top's bare clock tree of r33, not carried into the flow: the first
is the tree with its late leaf groups hung from earlier tree nets (skew as the clock report
measures it, 192.8 ps on the bare tree before the trial), the second the tree stage's repairs
on it in flow mode, against -64.0 ps, -1,748 ps, +7.9 ps and 82,711 cells on r33's tree.
r40's rows are the release run's second part in the clean clone (commit ``b7dfa4e``): the
partition's sign-off again, and the top's first and sixth ECO stages in their own sessions,
whose first ECO routed from one more guide than the main build's, and the top's sign-off on the
release's 12_eco, whose DRC column is sign-off's routing rule markers (record ``r40_release``).
r41's rows are the release run's third part in the same clone (commit ``1a84eb3``): both
sign-offs again on the same databases, and the project's own scripts, whose row gives flat
timing's worst setup and hold and the top's clock report; then the hand-off views.
r42's rows are a probe of the top's first global route from r33's tree stage, not carried into
the flow: as the route stage, with the partitions' M2 to M6 capacity taken away, and with M8 open
to signals, which the requirements keep for power (record ``r42_global_route_probe``).
r43's rows are trials of the top's placement with the channel between the lower partitions kept
free of cells, whole (stopped at legalization; WNS and TNS are the repairs' end) and its north
part only, through the tree to the global route probe, not kept (record ``r43_lower_channel_free``).
r44's rows are trials on the partition's tree stage, not carried into the flow: the flow's own
tree, its clock gates moved to the leaves of their subtrees (in ICGx3 and ICGx4DC), one level
higher, to the leaves with the late leaves hung earlier, and split before the tree; each row
after the tree stage's repairs in flow mode, with the skew as the clock report measures it on
placement parasitics (record ``r44_clock_gate_trial``).
r45's row is a probe of where each bank's write queue lies on the top's placement of r33, the
release's (record ``r45_queue_spread``).
r46's rows are probes of the top's first global route from r33's tree stage with M6's
margin taken off, with the grid's M6 straps cut over the banks, and with both, and the route
stage with M6's margin taken off, whose DRC column is the router's markers after its iteration
3 (1,073 in r33); none is carried into the flow (record ``r46_m6_capacity``).
r47's rows are the builds on a new machine: the partition again from a clean build (commit
``84e8cc9``), and the top with the seed finder's window scan in three forms (commits ``58b5a2d``,
``df51a2a`` and ``da07ba3``); the placement rows are ``func`` with placement parasitics
(record ``r47_finder_relayout``).
r48's rows are the top with the north strip kept free at a target density of 0.78 (commit
``bf01a12``): the placement row's overflow is the probe's on the placed database, the final row's
DRC column the router's markers after its iteration 3. The last row is a trial of the tree stage on
the same netlist placed at 0.70, with the global route probe's overflow on its tree stage (record
``r48_north_strip``).
r49's rows are the top with the bank's read-ahead (commit ``6fb3de4``): placed at 0.78 its tree
stage failed to legalize its hold buffers at margins of 10 and 0 ps; the last row is a trial of
the tree stage at 0.70 with the global route probe's overflow on its result (record
``r49_bank_reads``).
r50's first row is the top's flow at a target density of 0.70 (commit ``d03cae8``), routed to
the router's iteration 3, its overflow the route stage's global route; the other rows are trials
of the tree stage at other densities with the global route probe's overflow on their result
(record ``r50_mouth_density``).
r51's rows are the top's flow at a target density of 0.74 (commit ``93eb3fe``), placement in
``func`` with placement parasitics, the final row's overflow the route stage's global route and its
DRC column the router's markers after its iteration 3, before any ECO (record ``r51_density_074``).
r52's row is the top's first ECO on r51's finish stage (commit ``4694492``), its timing the
stage's own estimate after its repairs, its DRC column the router's markers after iteration 10,
where the run ended with the machine (record ``r52_eco_legalization``).
r53's rows are both levels built again on a new machine: the partition's sign-off (commit
``9cbc135``), and the top's flow at commit ``b1c1d64``, whose route stage runs the detailed
route's iteration 0 alone, so that the final row's DRC column is the router's count after it
(record ``r53_rebuild``).
r54's rows are one ``make -j2 signoff`` from an empty build folder at commit ``68a9df1``: the
partition's sign-off and the top's tree stage, after which it was stopped; and the top as that
run built it before ``68a9df1``, on the placed partition's views (a clone of ``e31b3ea``), to its
first ECO, whose hold repair stopped on its buffer cap; that row's timing is the stage's own
estimate before its hold repair (record ``r54_clean_signoff``).
r55's rows are r54's build folder gone on at commit ``6edcc80``: the top's finish stage, and its
first ECO, whose timing is the stage's own estimate after its repairs and whose DRC column is the
router's count after iteration 3, when the run was stopped; its hold repair stayed under its cap
of 4,317 buffers (record ``r55_first_eco_bound``).
