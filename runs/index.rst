Runs
====

Each row is a run that decided something. WNS, TNS and hold are at the slow
corner for setup and the fast or slow corner for hold as the stage reports
it, in ps. Overflow and DRC count come from the router, and area is the
design area at the last stage reached. Overflow is the global router's count
of tracks over its adjusted capacity, or, for a route that stopped on
congestion, the sum of usage over capacity in its congestion report. A route
that stopped gives the slack of its last finished step. A dash is a figure that the stage
does not produce.

===================  =======  =========  ==================  =======  =======  ======  ========  =======  ===========  ==============================
run                  commit   level      stage reached       WNS      TNS      hold    overflow  DRC      area (um2)   record
===================  =======  =========  ==================  =======  =======  ======  ========  =======  ===========  ==============================
first synthesis      (tree)   all        synthesis           \-       \-       \-      \-        \-       \-           First synthesis
widths 16, 32, 64    123e551  ccc_lane   synthesis           \-       \-       \-      \-        \-       17,937 (16)  First synthesis
floorplan check      43e5331  ccc_lane   detailed placement  \-       \-       \-      \-        \-       \-           Floorplan check on bad inputs
first placement      (tree)   ccc_lane   detailed placement  +19      0        \-      \-        \-       \-           Placed timing
first placement      (tree)   ccc_alloc  detailed placement  -33.6    -942     \-      \-        \-       \-           Placed timing
first placement      (tree)   ccc_top    detailed placement  -45.2    \-       \-      \-        \-       \-           Placed timing
second placement     123e551  ccc_lane   detailed placement  +18.80   0        +12.8   \-        \-       20,405       Placed timing
second placement     123e551  ccc_alloc  detailed placement  -24.69   -126.1   +23.2   \-        \-       22,988       Placed timing
second placement     123e551  ccc_top    detailed placement  +32.98   0        +29.1   \-        \-       168,078      Placed timing
lane equivalence     a2648f9  ccc_lane   detailed placement  \-       \-       \-      \-        \-       \-           Equivalence of the placed lane
lane equivalence     a7f5d7a  ccc_lane   detailed placement  +9.5     \-       \-      \-        \-       \-           Equivalence of the placed lane
top clock stage      1eb7a07  ccc_top    clock tree          -30.6    \-       -68.4   \-        \-       \-           Specification, Clocking
lane route           1213a20  ccc_lane   detailed routing    -125.2   -7814    -8.4    4,712     \-       \-           Lane routing
lane route           07b4937  ccc_lane   GDS                 -39.80   -1048    -25.1   1,897     12       21,383       Lane routing
lane sign-off        07b4937  ccc_lane   sign-off            -37.0    \-       -26.5   \-        \-       \-           Lane routing
allocator route      07b4937  ccc_alloc  global route        -68.19   \-       -13.2   87,276    \-       \-           Allocator congestion
allocator probes     07b4937  ccc_alloc  global route        \-       \-       \-      63,056    \-       \-           Allocator congestion
top route            a6dd57d  ccc_top    global route        +1.79    \-       -70.0   180,617   \-       \-           First routing of the top
lane route           b2a5f42  ccc_lane   GDS                 +0.50    0        -52.9   3,757     12       21,241       Lane routing
lane sign-off        b2a5f42  ccc_lane   sign-off            -1.2     \-       -52.5   \-        \-       \-           Lane routing
flat timing          450f3f3  all        flat, estimates     -94.5    \-       -63.5   \-        \-       \-           Flat timing
allocator probes     0c8a45e  ccc_alloc  global route        +1.60    \-       \-      30,805    \-       \-           Allocator congestion
top probes           1f6da98  ccc_top    global route        \-       \-       \-      2,924     \-       \-           Routing of the top
top route            1f6da98  ccc_top    global route        -66.0    -993     -85.2   40,771    \-       169,136      Routing of the top
top route, 0.20      1f6da98  ccc_top    global route        -66.0    -993     -85.2   82,244    \-       169,136      Routing of the top
lane route           8a0f897  ccc_lane   global route        -25.80   -128.6   -43.1   12,142    \-       \-           Lane routing
lane route           baaefba  ccc_lane   global route        \-       \-       \-      \-        \-       \-           Lane routing
lane route           e30deb5  ccc_lane   global route        -169.72  -15244   -3.5    6,896     \-       \-           Lane routing
lane route           4875940  ccc_lane   GDS                 -27.19   -7874    -3.0    4,973     12       21,498       Lane routing
lane sign-off slack  4875940  ccc_lane   sign-off            -24.7    \-       -3.9    \-        \-       \-           Lane routing
top clock stage      b2aae39  ccc_top    clock tree          -8.84    \-       -77.0   \-        \-       \-           Routing of the top
flat timing          b2aae39  all        flat, estimates     -27.2    \-       -29.2   \-        \-       \-           Flat timing
lane route           3a6518a  ccc_lane   GDS                 -12.01   -59.5    -15.4   4,086     12       21,361       Lane routing
lane sign-off        3a6518a  ccc_lane   sign-off            -3.3     \-       -16.8   \-        \-       \-           Lane routing
allocator probes     dfa7599  ccc_alloc  global route        -21.13   -507.6   \-      18,627    \-       21,767       Allocator congestion
allocator probes     4fa4e33  ccc_alloc  global route        -15.67   -38.8    \-      22,424    \-       21,698       Allocator congestion
allocator probes     d7a6fa6  ccc_alloc  global route        -0.10    -0.1     \-      26,393    \-       \-           Allocator congestion
allocator probes     db077a4  ccc_alloc  global route        -6.92    -6.9     \-      20,864    \-       \-           Allocator congestion
allocator probes     745ac4d  ccc_alloc  global route        -22.15   -308.0   \-      12,179    \-       21,679       Allocator congestion
allocator route      745ac4d  ccc_alloc  global route        -40.44   -1494    -38.4   12,331    \-       21,928       Allocator congestion
allocator, 0.20      (tree)   ccc_alloc  detailed routing    -212.81  -6706    -49.2   7,613     4,825    21,966       Allocator congestion
allocator, M6        (tree)   ccc_alloc  detailed routing    -45.55   -1770    -39.4   880       3,545    22,014       Allocator congestion
top clock stage      b3469c0  ccc_top    clock tree          +3.42    \-       +7.4    \-        \-       \-           Routing of the top
top route, hold 5    b3469c0  ccc_top    GDS                 -250.38  -74217   -35.0   6,174     53       168,147      Routing of the top
top route            ca29824  ccc_top    GDS                 -116.67  -4225    +7.3    4,594     53       168,671      Routing of the top
top sign-off slack   ca29824  ccc_top    sign-off            -137.1   \-       -67.8   \-        \-       \-           Routing of the top
lane route, 575 ps   (tree)   ccc_lane   global route        \-       \-       \-      5,573     \-       \-           Lane routing
lane route, row 18   (tree)   ccc_lane   detailed routing    -32.70   -241.8   +2.9    9,565     72       \-           Lane routing
lane route, 0.60     (tree)   ccc_lane   detailed routing    -144.22  \-       +4.9    4,853     16       \-           Lane routing
lane route, site     (tree)   ccc_lane   detailed routing    -86.51   \-       -4.2    6,327     5        \-           Lane routing
lane route           2eeb933  ccc_lane   GDS                 -0.82    -1.86    +4.81   5,098     0        21,411       Lane routing
lane sign-off        2eeb933  ccc_lane   sign-off            -0.08    \-       +3.0    \-        \-       \-           Lane routing
lane ECO             ae0a37d  ccc_lane   GDS                 +0.11    0        +4.81   5,098     0        21,411       Lane routing
lane sign-off        de5f9a5  ccc_lane   sign-off            +1.4     \-       +3.0    \-        \-       \-           Lane routing
top clock stage      5ea534c  ccc_top    clock tree          +6.29    \-       +11.3   \-        \-       \-           Routing of the top
top clock stage      40170c5  ccc_top    clock tree          +1.80    \-       +6.55   \-        \-       \-           Routing of the top
top route            40170c5  ccc_top    global route        -160.58  -23157   -0.74   6,155     \-       \-           Routing of the top
top route, centred   (tree)   ccc_top    global route        -170.87  -33384   +4.65   4,778     \-       \-           Routing of the top
top route, area      3dcc188  ccc_top    detailed routing    -51.91   -1475    -1.20   7,134     506,527  167,312      Routing of the top
top route            c951bcd  ccc_top    detailed routing    -71.92   -2319    +6.31   6,071     334,909  \-           Routing of the top
top route, placed    (tree)   ccc_top    detailed routing    -212.23  -77751   -14.9   7,669     296,489  \-           Routing of the top
top route, chains    (tree)   ccc_top    detailed routing    -33.64   -710.0   -2.58   4,753     58,502   \-           Routing of the top
top route, main      5ea534c  ccc_top    detailed routing    -80.00   -3021    -0.62   5,256     23,030   \-           Routing of the top
allocator probes     (tree)   ccc_alloc  global route        +11.12   \-       \-      520       \-       \-           Allocator congestion
allocator route      bd41758  ccc_alloc  GDS                 -28.47   -169.1   -7.92   518       0        22,341       Allocator congestion
allocator sign-off   bd41758  ccc_alloc  sign-off            -17.8    \-       -8.7    \-        \-       \-           Allocator congestion
allocator, by port   (tree)   ccc_alloc  global route        \-       \-       \-      \-        \-       \-           Allocator congestion
allocator, natural   (tree)   ccc_alloc  detailed routing    -68.52   \-       \-      6,789     \-       \-           Allocator congestion
allocator route      6b6738f  ccc_alloc  GDS                 -11.29   -136.4   -2.42   318       0        22,345       Allocator congestion
allocator route      8da0a6c  ccc_alloc  GDS                 -17.30   -148.3   -4.76   887       0        22,328       Allocator congestion
allocator sign-off   8da0a6c  ccc_alloc  sign-off            -15.3    \-       -3.4    \-        \-       \-           Allocator congestion
top route, alloc     bd41758  ccc_top    detailed routing    -263.02  \-       +6.51   6,312     69,950   \-           Routing of the top
top route            6e0b1f9  ccc_top    GDS                 +12.00   0        +6.26   7,071     0        167,959      Routing of the top
top sign-off slack   6e0b1f9  ccc_top    sign-off            +8.5     \-       -0.4    \-        \-       \-           Routing of the top
allocator, cones     (tree)   ccc_alloc  GDS                 -22.13   -277.1   -0.47   654       0        22,366       Allocator congestion
allocator, buffers   (tree)   ccc_alloc  GDS                 -6.32    -100.1   -18.75  262       0        22,415       Allocator congestion
top rebuilt          09b66a6  ccc_top    GDS                 +12.00   0        +6.26   4,449     0        167,959      Whole sign-off of the top
top, delay cells     (tree)   ccc_top    GDS                 +0.26    0        +3.84   4,402     0        167,902      Whole sign-off of the top
top sign-off         2b34311  ccc_top    sign-off            +8.5     \-       -0.4    \-        \-       \-           Whole sign-off of the top
flat timing          09b66a6  all        flat, routed        -17.3    \-       +4.3    \-        \-       \-           Flat timing
top route, M8 1.8    8ba1cad  ccc_top    GDS                 -135.65  -6904    -8.05   3,628     0        168,135      Whole sign-off of the top
top route, M8 0.6    7f9af6f  ccc_top    GDS                 +6.35    0        +5.74   7,361     0        168,442      Whole sign-off of the top
top groups           7f9af6f  ccc_top    sign-off            +17.9    \-       +2.6    \-        \-       \-           Whole sign-off of the top
allocator rebuilt    9f3dd3d  ccc_alloc  GDS                 -17.30   -148.3   -4.76   887       0        22,328       Allocator congestion
allocator, miss_ok   (tree)   ccc_alloc  GDS                 -12.15   \-       -1.39   \-        0        \-           Allocator congestion
allocator, both RTL  (tree)   ccc_alloc  GDS                 -3.00    -4.91    +0.59   497       0        22,357       Allocator congestion
allocator slack      (tree)   ccc_alloc  sign-off            +2.8     \-       -0.2    \-        \-       \-           Allocator congestion
allocator, sizing    a639d96  ccc_alloc  GDS                 -3.00    -4.91    +2.06   497       0        22,357       Allocator congestion
allocator sign-off   a639d96  ccc_alloc  sign-off            +2.2     \-       +1.4    \-        \-       \-           Allocator congestion
top rebuilt          9f3dd3d  ccc_top    GDS                 +1.81    0        -7.19   5,275     0        168,021      Whole sign-off of the top
top, own tree late   (tree)   ccc_top    GDS                 -26.91   -48.84   -48.44  5,734     0        168,095      Whole sign-off of the top
top, delay cells     (tree)   ccc_top    GDS                 -40.14   -516.5   +5.94   5,794     0        167,757      Whole sign-off of the top
top, clocks on M6    (tree)   ccc_top    GDS                 +1.01    0        -10.44  6,265     0        168,495      Whole sign-off of the top
top on allocator     a639d96  ccc_top    GDS                 +0.18    0        -2.69   7,028     0        168,359      Whole sign-off of the top
top slack            a639d96  ccc_top    sign-off            +16.3    \-       -6.3    \-        \-       \-           Whole sign-off of the top
top hold ECO         fc26977  ccc_top    GDS                 +0.18    0        +3.97   7,028     0        168,358      Whole sign-off of the top
top slack            fc26977  ccc_top    sign-off            +8.4     \-       -0.8    \-        \-       \-           Whole sign-off of the top
flat timing          fc26977  all        flat, routed        -7.4     \-       -13.0   \-        \-       \-           Flat timing
top sign-off         fc26977  ccc_top    sign-off            +8.4     \-       -0.8    \-        \-       \-           Whole sign-off of the top
lane sign-off        cb49ec9  ccc_lane   sign-off            +1.4     \-       +3.0    \-        \-       \-           Whole sign-off of the top
alloc sign-off       ab86c34  ccc_alloc  sign-off            +2.2     \-       +1.4    \-        \-       \-           Whole sign-off of the top
top ECO insert       (tree)   ccc_top    GDS                 -0.29    -0.29    -25.77  7,028     0        168,358      Whole sign-off of the top
top ECO at driver    (tree)   ccc_top    GDS                 -0.10    -0.16    -30.19  7,028     0        168,354      Whole sign-off of the top
top routed hold 8    71c42fb  ccc_top    GDS                 +0.25    0        -0.09   7,028     0        168,408      Whole sign-off of the top
top slack            71c42fb  ccc_top    sign-off            +6.6     \-       -3.9    \-        \-       \-           Whole sign-off of the top
top clean build      71c42fb  ccc_top    GDS                 +0.25    0        -0.09   7,028     0        168,408      Whole sign-off of the top
top ECO any Vt       (tree)   ccc_top    GDS                 +0.25    0        +2.57   7,028     0        168,408      Whole sign-off of the top
top ECO area 1.6     8f50cf0  ccc_top    GDS                 +0.25    0        +4.05   7,028     0        168,408      Whole sign-off of the top
top slack            8f50cf0  ccc_top    sign-off            +11.3    \-       +0.1    \-        \-       \-           Whole sign-off of the top
top sign-off         93eb83b  ccc_top    sign-off            +11.3    \-       +0.1    \-        \-       \-           Whole sign-off of the top
top rebuilt          f825458  ccc_top    GDS                 +0.25    0        +4.05   7,028     0        168,408      Repairs at the ports and the second layout
flat timing          f825458  all        flat, routed        -7.8     \-       -13.5   \-        \-       \-           Repairs at the ports and the second layout
lane route           6c0e162  ccc_lane   GDS                 -0.61    -0.61    +4.65   9,650     0        21,395       Repairs at the ports and the second layout
lane sign-off        6c0e162  ccc_lane   sign-off            -0.04    \-       +3.2    \-        \-       \-           Repairs at the ports and the second layout
allocator route      b0e64a3  ccc_alloc  GDS                 -7.98    -40.19   -21.84  960       0        22,581       Repairs at the ports and the second layout
allocator, room      (tree)   ccc_alloc  GDS                 -8.81    -87.58   -20.95  1,391     0        22,623       Repairs at the ports and the second layout
top route            6c0e162  ccc_top    GDS                 -76.56   -120.81  -2.42   4,939     0        169,302      Repairs at the ports and the second layout
top, divider         (tree)   ccc_top    GDS                 +0.36    0        +8.92   5,654     0        168,708      Repairs at the ports and the second layout
top route            b0e64a3  ccc_top    GDS                 +0.12    0        +5.24   5,951     0        168,932      Repairs at the ports and the second layout
flat timing          b0e64a3  all        flat, routed        -18.3    \-       +1.0    \-        \-       \-           Repairs at the ports and the second layout
lane sign-off        b0e64a3  ccc_lane   sign-off            +1.7     \-       +3.2    \-        \-       \-           Repairs at the ports and the second layout
alloc sign-off       b0e64a3  ccc_alloc  sign-off            -6.9     \-       -22.6   \-        \-       \-           Repairs at the ports and the second layout
lane rebuilt         543eb5a  ccc_lane   GDS                 -0.61    -0.61    +4.65   9,650     0        21,395       Repairs at the ports and the second layout
allocator rebuilt    543eb5a  ccc_alloc  GDS                 -7.98    -40.19   -21.84  960       0        22,581       Repairs at the ports and the second layout
top rebuilt          543eb5a  ccc_top    GDS                 +0.12    0        +5.24   5,951     0        168,932      Repairs at the ports and the second layout
flat timing          543eb5a  all        flat, routed        -18.3    \-       +1.0    \-        \-       \-           Repairs at the ports and the second layout
lane sign-off        543eb5a  ccc_lane   sign-off            +1.7     \-       +3.2    \-        \-       \-           Repairs at the ports and the second layout
alloc sign-off       543eb5a  ccc_alloc  sign-off            -6.9     \-       -22.6   \-        \-       \-           Repairs at the ports and the second layout
top sign-off         3a741ff  ccc_top    sign-off            +3.0     \-       +0.0    \-        \-       \-           Repairs at the ports and the second layout
allocator route      2ddd6d3  ccc_alloc  GDS                 -3.62    -17.82   +1.37   1,193     0        22,666       Lost table entries across the reset, and the third layout
allocator ECO        3f121e3  ccc_alloc  GDS                 +2.00    0        +1.38   1,193     0        22,668       Lost table entries across the reset, and the third layout
top route            3c0fcc5  ccc_top    GDS                 +8.33    0        +13.12  6,637     0        168,522      Lost table entries across the reset, and the third layout
flat timing          3c0fcc5  all        flat, routed        -22.2    \-       -12.1   \-        \-       \-           Lost table entries across the reset, and the third layout
lane sign-off        3f121e3  ccc_lane   sign-off            +1.7     \-       +3.2    \-        \-       \-           Lost table entries across the reset, and the third layout
alloc sign-off       eabce28  ccc_alloc  sign-off            +2.3     \-       +2.2    \-        \-       \-           Lost table entries across the reset, and the third layout
top sign-off         2333807  ccc_top    sign-off            +7.1     \-       +2.3    \-        \-       \-           Lost table entries across the reset, and the third layout
allocator padding    (tree)   ccc_alloc  GDS                 -1.58    \-       +1.50   \-        0        \-           The allocator's IR drop and flat timing at the memory ports
allocator ECO        a75d2fe  ccc_alloc  GDS                 +2.00    0        +2.26   1,193     0        22,668       The allocator's IR drop and flat timing at the memory ports
top trial            (tree)   ccc_top    GDS                 +14.74   0        +8.47   \-        0        \-           The allocator's IR drop and flat timing at the memory ports
top route            a75d2fe  ccc_top    GDS                 -5.69    -17.05   -2.62   6,422     0        168,765      The allocator's IR drop and flat timing at the memory ports
top route            fc0334d  ccc_top    GDS                 +7.83    0        +9.06   6,274     0        168,782      The allocator's IR drop and flat timing at the memory ports
top route            9074004  ccc_top    GDS                 +10.08   0        +5.84   7,184     0        168,983      The allocator's IR drop and flat timing at the memory ports
flat timing          9074004  all        flat, routed        -2.5     \-       -3.6    \-        \-       \-           The allocator's IR drop and flat timing at the memory ports
alloc sign-off       4118602  ccc_alloc  sign-off            +1.0     \-       +2.7    \-        \-       \-           The allocator's IR drop and flat timing at the memory ports
top ECO trials       (tree)   ccc_top    GDS                 +2.36    0        +8.21   7,184     0        168,244      The allocator's IR drop and flat timing at the memory ports
top route            1355aab  ccc_top    GDS                 +12.12   0        +8.23   7,184     0        168,245      The allocator's IR drop and flat timing at the memory ports
flat timing          1355aab  all        flat, routed        -2.5     \-       +4.2    \-        \-       \-           The allocator's IR drop and flat timing at the memory ports
top sign-off slack   1355aab  ccc_top    sign-off            \-       \-       -0.28   \-        \-       \-           The allocator's IR drop and flat timing at the memory ports
top route            ddc788f  ccc_top    GDS                 +11.53   0        +15.48  7,184     0        168,319      The allocator's IR drop and flat timing at the memory ports
flat timing          ddc788f  all        flat, routed        -2.5     \-       +5.1    \-        \-       \-           The allocator's IR drop and flat timing at the memory ports
top sign-off         b53bfe7  ccc_top    sign-off            +6.4     \-       +7.3    \-        \-       \-           The allocator's IR drop and flat timing at the memory ports
top clock trial      (tree)   ccc_top    ECO, stopped        \-       \-       \-      \-        \-       \-           The allocator's IR drop and flat timing at the memory ports
===================  =======  =========  ==================  =======  =======  ======  ========  =======  ===========  ==============================

A commit of "(tree)" is a working tree ahead of the commits named in its
record, whose logs were not kept.

The pictures in ``runs/pictures`` are generated: ``make picture`` draws them
with ``flow/picture.tcl`` from each level's placed DEF, and their commit
names the commit that was placed. ``ccc_lane_routed.png`` is drawn by
``make routed-picture-ccc_lane`` from the lane routed at commit ae0a37d, and
``ccc_top_routed.png`` by ``make routed-picture-ccc_top`` from the top
routed at commit ddc788f on the routed partitions, and
``ccc_alloc_routed.png`` by ``make routed-picture-ccc_alloc`` from the
allocator routed at commit 9074004, whose layout ddc788f keeps.
``runs/signoff.csv`` holds the sign-off figures that the command's record
check compares against; ``signoff run --record`` wrote the lane's at
commit 3f121e3, the allocator's at 4118602 and the top's at b53bfe7.
