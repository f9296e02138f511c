Runs
====

Each row is one run of the flow.
Slack is at SS with ideal clocks and placement parasitics unless the stage says otherwise; hold is at FF. Routed and ECO rows are on extracted parasitics (cluster rows from routing run 7 on after the threshold swaps), the overflow of placement rows is a two-pass global-route probe.
Figures resting on the typical-only SRAM view are estimates.

=============  =========  ====================  ==========  ==========  ===========  ==========  =====  ==============  ========================
level          run        stage reached         WNS (ps)    TNS (ns)    hold (ps)    overflow    DRC    area (um2)      record
=============  =========  ====================  ==========  ==========  ===========  ==========  =====  ==============  ========================
llr_slice      synth 1    synthesis             n/a         n/a         n/a          n/a         n/a    n/a             Trial synthesis
llr_cluster    synth 1    synthesis             n/a         n/a         n/a          n/a         n/a    n/a             Trial synthesis
llr_slice      place 1    detailed placement    -399.9      -110.2      -10.0        n/a         n/a    22,176 core     Slice placement runs
llr_slice      place 2    detailed placement    -406.8      -99.9       -9.9         n/a         n/a    24,989 core     Slice placement runs
llr_slice      place 3    detailed placement    -39.0       -1.9        -9.9         n/a         n/a    24,989 core     Slice placement runs
llr_slice      place 4    detailed placement    -73.0       -6.7        -9.9         n/a         n/a    24,989 core     Slice placement runs
llr_slice      place 5    detailed placement    -39.0       -1.9        -9.9         n/a         n/a    24,989 core     Slice placement runs
llr_slice      cts 1      clock tree, repair    -97.7       -17.0       +4.1         n/a         n/a    24,989 core     Slice clock tree runs
llr_slice      cts 2      clock tree, repair    -96.0       -21.2       -4.9         n/a         n/a    24,989 core     Slice clock tree runs
llr_slice      route 2    global route          -125.0      -24.8       +3.3         0           n/a    24,989 core     Slice routing runs
llr_slice      route 3    global route          -2.6        -0.011      -3.7         0           n/a    24,989 core     Slice routing runs
llr_slice      route 4    see record            see record  see record  see record   see record  n/a    24,989 core     Slice routing runs
llr_cluster    place 1    detailed placement    -443.7      -208.6      -9.3         n/a         n/a    see record      Cluster placement runs
llr_cluster    place 2    detailed placement    -329.2      -181.5      -9.3         n/a         n/a    see record      Cluster placement runs
llr_cluster    place 3    detailed placement    -16.5       -0.074      -9.4         n/a         n/a    253,086 core    Cluster placement runs
llr_cluster    place 4    detailed placement    -46.6       see record  see record   n/a         n/a    253,086 core    Cluster clock tree and routing runs
llr_cluster    cts 1      clock tree, repair    -195.9      -10.1       -92.7        n/a         n/a    253,086 core    Cluster clock tree and routing runs
llr_slice      route 5    detailed route        -77.4       -7.73       -9.4         0           0      24,989 core     Slice routing runs
llr_slice      eco 1      ECO, routed again     -24.7       -0.34       +2.0         0           0      24,989 core     Slice routing runs
llr_cluster    cts 2-5    clock tree, repair    see record  see record  see record   n/a         n/a    253,086 core    Cluster clock tree and routing runs
llr_cluster    place 5b   detailed placement    -163.0      -1.02       -9.3         15,694      n/a    see record      Cluster clock tree and routing runs
llr_cluster    cts 6      clock tree, repair    -90.0       -4.19       -3.0         n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    place 6    detailed placement    -111.8      -0.13       -9.3         n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    cts 7      clock tree, repair    -68.3       -0.87       -23.1        5,882       n/a    see record      Cluster clock tree and routing runs
llr_slice      route 6    detailed route        -60.8       -5.86       -11.0        0           0      24,989 core     Slice routing runs
llr_slice      eco 2      ECO, routed again     -55.9       -0.69       +1.7         0           0      24,989 core     Slice routing runs
llr_cluster    place 7    detailed placement    -114.9      -0.14       -9.3         n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    cts 8      clock tree, repair    -66.7       -0.80       -23.5        n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    route 1    global route          -296.0      -97.1       -35.4        1,715       n/a    see record      Cluster clock tree and routing runs
llr_cluster    place 8    detailed placement    -117.0      -0.27       -9.3         n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    cts 9      clock tree, repair    -209.3      -1.03       -22.3        n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    route 2    global route          -171.0      -40.9       -66.9        358         n/a    see record      Cluster clock tree and routing runs
llr_cluster    place 9    detailed placement    -23.8       -0.08       -9.3         n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    cts 10     clock tree, repair    -59.1       -0.23       -22.3        n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    route 3    global route          -146.8      -14.8       -61.8        427         n/a    see record      Cluster clock tree and routing runs
llr_cluster    route 3    detailed route (7)    -260.7      -73.2       -60.4        427         5,031  266,939 core    Cluster, run 1 (sign-off)
llr_cluster    place 10   detailed placement    -4.2        -0.011      -9.4         n/a         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    cts 11     clock tree, repair    0.0         0.0         -18.0        n/a         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    route 4    global route, repair  -91.9       -5.03       +2.7         457         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    route 4    detailed route (7)    -214.3      -58.6       -25.0        457         8,306  266,939 core    Cluster, run 2 (sign-off)
llr_cluster    route 5    global route, repair  -46.8       -0.20       +4.4         457         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    route 5    detailed route (7)    -118.1      -21.3       -27.2        457         9,024  266,939 core    Cluster, run 3 (sign-off)
llr_slice      vt 1       threshold swaps       +0.3        0.0         +1.7         0           0      24,989 core     Slice routing runs
llr_cluster    place 11   detailed placement    -4.3        -0.006      -9.4         n/a         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    cts 12     clock tree, repair    -0.9        -0.002      -31.6        n/a         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    route 6    global route, repair  -81.2       -9.63       +0.5         175         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    place 12   detailed placement    -4.3        -0.006      -9.4         n/a         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    cts 13     clock tree, repair    -0.9        -0.002      -31.6        n/a         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    route 7    global route, repair  -81.2       -9.63       +0.5         175         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    route 7    detailed route (7)    -31.5       -0.57       -8.0         175         41     266,939 core    Cluster clock tree and routing runs
llr_cluster    route 8    detailed route (12)   -31.5       -0.57       -8.1         175         0      266,939 core    Cluster clock tree and routing runs
llr_slice      route 7    threshold swaps       +0.3        0.0         +1.7         0           0      24,989 core     Slice, run 7 (sign-off)
llr_cluster    cts 14     clock tree, repair    -0.9        -0.002      -31.6        n/a         n/a    266,939 core    Cluster, run 4 (sign-off)
llr_cluster    route 9    global route, repair  -38.3       -0.14       +5.0         172         n/a    266,939 core    Cluster, run 4 (sign-off)
llr_cluster    route 9    detailed route (10)   -31.7       -0.38       -7.9         172         0      266,939 core    Cluster, run 4 (sign-off)
llr_slice      cts 3      clock tree, repair    -19.9       -0.21       -7.3         n/a         n/a    24,989 core     Slice clock tree runs
llr_slice      route 8    global route          stopped     stopped     stopped      see record  n/a    24,989 core     Slice routing runs
llr_slice      route 9    global route          stopped     stopped     stopped      95          n/a    24,989 core     Slice routing runs
llr_slice      route 10   global route          stopped     stopped     stopped      see record  n/a    24,989 core     Slice routing runs
llr_slice      route 11   global route          -35.7       -0.70       -4.6         0           n/a    24,989 core     Slice routing runs
llr_slice      route 11   threshold swaps       -62.6       -0.78       +2.5         0           0      24,989 core     Slice routing runs
llr_cluster    trial      detailed route (13)   +61.4       0.0         -35.7        see record  0      see record      Cluster clock tree and routing runs
llr_slice      route 11   ECO, nets kept        -206.2      -20.64      +2.5         0           0      24,989 core     Slice routing runs
llr_slice      route 11   threshold swaps       -37.2       -0.22       +2.5         0           0      24,989 core     Slice routing runs
llr_slice      route 11   ECO trial, size only  -103.6      -6.21       +0.5         0           5      24,989 core     Slice routing runs
llr_slice      route 11   threshold swaps       +0.1        0.0         see record   0           5      24,989 core     Slice routing runs
llr_slice      route 11   ECO, named nets       -103.6      -6.21       +0.5         0           7      24,989 core     Slice routing runs
llr_slice      route 11   threshold swaps       +0.1        0.0         +0.5         0           1      24,989 core     Slice routing runs
llr_slice      route 11   ECO, cells near       -90.8       -5.71       +0.5         0           0      24,989 core     Slice routing runs
llr_slice      route 11   threshold swaps       +0.1        0.0         +0.5         0           0      24,989 core     Slice, run 11 (sign-off)
llr_slice      route 11   ECO, slew passes      -144.7      -8.63       +0.4         0           7      24,989 core     Slice routing runs
llr_slice      route 11   threshold swaps       +0.1        0.0         +0.4         0           7      24,989 core     Slice, run 12 (sign-off)
llr_cluster    route 10   ECO trial, full DR    see record  see record  see record   110         4,827  266,939 core    Cluster clock tree and routing runs
llr_cluster    place 13   detailed placement    -58.1       -0.29       0.0          n/a         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    cts 15     clock tree, repair    +7.5        0.0         -34.4        n/a         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    route 10   global route, repair  -56.2       -0.22       +5.0         110         n/a    266,939 core    Cluster clock tree and routing runs
llr_cluster    route 10   detailed route (13)   see record  see record  see record   110         0      266,939 core    Cluster clock tree and routing runs
llr_slice      route 12   global route          -4.7        -0.01       -2.8         0           n/a    24,989 core     Slice routing runs
llr_slice      route 12   detailed route (14)   see record  see record  see record   0           0      24,989 core     Slice routing runs
llr_slice      route 12   ECO, incremental      stopped     stopped     stopped      0           4,004  24,989 core     Slice routing runs
llr_slice      route 12   ECO, hold, full DR    -64.3       -5.26       +3.3         0           0      24,989 core     Slice routing runs
llr_slice      route 12   slew split, full DR   -160.7      -13.20      -33.7        0           0      24,989 core     Slice routing runs
llr_slice      route 12   threshold swaps       +0.8        0.0         -33.7        0           0      24,989 core     Slice routing runs
llr_cluster    bus trial  detailed placement    -2.2        -0.007      0.0          n/a         n/a    266,939 core    Cluster placement runs
llr_cluster    bus trial  clock tree, repair    +4.5        0.0         -34.8        n/a         n/a    266,939 core    Cluster placement runs
llr_cluster    bus trial  global route, repair  -62.5       -0.28       +4.9         358         n/a    266,939 core    Cluster placement runs
llr_cluster    bus trial  detailed route (16)   see record  see record  see record   358         86     266,939 core    Cluster placement runs
llr_slice      route 13   global route          -35.7       -0.70       -4.6         0           n/a    24,989 core     Slice routing runs
llr_slice      route 13   detailed route (14)   see record  see record  see record   0           0      24,989 core     Slice routing runs
llr_slice      route 13   ECO, split, hold      -72.1       -6.63       +2.4         0           0      24,989 core     Slice routing runs
llr_slice      route 13   slew split, full DR   -76.8       -6.04       see record   0           0      24,989 core     Slice routing runs
llr_slice      route 13   threshold swaps       +1.3        0.0         +3.2         0           0      24,989 core     Slice, run 13 (sign-off)
llr_slice      route 14   global route          -4.7        -0.01       -2.8         0           n/a    24,989 core     Slice routing runs
llr_slice      route 14   detailed route (8)    see record  see record  see record   0           0      24,989 core     Slice routing runs
llr_slice      route 14   ECO, split, hold      -220.9      -25.79      +2.5         0           0      24,989 core     Slice routing runs
llr_slice      route 15   global route          -265.3      -26.13      -8.6         2           n/a    24,989 core     Slice routing runs
llr_slice      route 15   detailed route (9)    see record  see record  see record   0           0      24,989 core     Slice routing runs
llr_slice      route 15   ECO read, stopped     -302.1      -34.39      -25.4        0           0      24,989 core     Slice routing runs
llr_slice      route 16   global route          -14.2       -0.08       -0.6         0           n/a    24,989 core     Slice routing runs
llr_cluster    bus 2      detailed placement    -2.2        -0.007      0.0          n/a         n/a    266,939 core    Cluster placement runs
llr_cluster    bus 2      clock tree, repair    +4.5        0.0         -34.8        n/a         n/a    266,939 core    Cluster placement runs
llr_cluster    bus 2      global route, repair  -53.4       -0.27       -4.8         27          n/a    266,939 core    Cluster placement runs
llr_cluster    bus 2      detailed route (9)    see record  see record  see record   27          0      266,939 core    Cluster placement runs
llr_slice      route 17   detailed route (41)   stopped     stopped     stopped      0           1      24,989 core     Slice routing runs
llr_slice      trial      global route, layers  stopped     stopped     see record   0           n/a    24,989 core     Slice routing runs
llr_slice      route 18   global route          -63.6       -0.35       -8.6         0           n/a    24,989 core     Slice routing runs
llr_cluster    trial 2    global route, repair  -49.1       -0.17       -15.4        18          n/a    266,939 core    Cluster clock tree and routing runs
llr_slice      route 18   detailed route (22)   see record  see record  see record   0           0      24,989 core     Slice routing runs
llr_slice      place 19   detailed placement    -7.2        -0.015      -15.3        n/a         n/a    24,989 core     Slice routing runs
llr_slice      cts 19     clock tree, repair    -28.5       -0.33       -9.1         n/a         n/a    24,989 core     Slice routing runs
llr_slice      route 19   global route          +0.1        0.0         -2.4         0           n/a    24,989 core     Slice routing runs
llr_slice      route 19   detailed route (17)   see record  see record  see record   0           0      24,989 core     Slice routing runs
llr_slice      eco 19     ECO, three rounds     -316.6      -50.11      -0.7         n/a         180    24,989 core     Slice routing runs
llr_cluster    trial 3    detailed placement    -3.9        -0.01       see record   n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    trial 3    clock tree, repair    +0.5        0.0         -27.6        n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    trial 4    clock tree, repair    +0.5        0.0         -40.4        n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    trial 4    global route, repair  -49.3       -0.22       -11.8        10          n/a    see record      Cluster clock tree and routing runs
llr_cluster    trial 5    clock tree, repair    +1.2        0.0         -40.9        n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    trial 8    clock tree, repair    +1.2        0.0         -2.5         n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    trial 9    clock tree, repair    +1.2        0.0         -0.5         n/a         n/a    see record      Cluster clock tree and routing runs
llr_cluster    trial 9    global route, repair  -41.2       -0.07       -12.2        23          n/a    see record      Cluster clock tree and routing runs
llr_slice      place 20   detailed placement    -1.4        -0.003      -14.6        n/a         n/a    24,989 core     Slice routing runs
llr_slice      cts 20     clock tree, repair    -15.3       -0.10       -7.7         n/a         n/a    24,989 core     Slice routing runs
llr_slice      route 20   global route          0.0         0.0         -32.9        0           n/a    24,989 core     Slice routing runs
llr_slice      place 21   detailed placement    -1.4        -0.003      -14.6        n/a         n/a    24,989 core     Slice routing runs
llr_slice      cts 21     clock tree, repair    -15.3       -0.10       -7.7         n/a         n/a    24,989 core     Slice routing runs
llr_slice      route 21   global route          +0.1        0.0         -18.0        0           n/a    24,989 core     Slice routing runs
llr_slice      route 21   detailed route (23)   see record  see record  see record   0           0      24,989 core     Slice routing runs
llr_slice      route 21   ECO                   -159.1      -16.99      +0.5         n/a         0      24,989 core     Slice routing runs
llr_slice      route 21   threshold swaps       -8.4        -0.008      -2.6         n/a         0      24,989 core     Slice run 14 (sign-off)
llr_slice      cts 22     clock tree, repair    -15.3       -0.10       -7.7         n/a         n/a    24,989 core     Slice routing runs
llr_slice      route 22   global route          -7.7        -0.008      +5.0         0           n/a    24,989 core     Slice routing runs
llr_slice      route 22   detailed route (11)   see record  see record  see record   0           0      24,989 core     Slice routing runs
llr_slice      route 22   ECO                   -87.9       -5.83       +0.3         n/a         0      24,989 core     Slice routing runs
llr_slice      route 22   threshold swaps       -19.1       -0.028      +2.0         n/a         0      24,989 core     Slice run 15 (sign-off)
=============  =========  ====================  ==========  ==========  ===========  ==========  =====  ==============  ========================

The Murphi model runs are recorded in Model checks.
