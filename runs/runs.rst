.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

===================
Leonid-TXP Runs
===================

The RTL's logic is frozen at commit 264c669, the slice's drain output change of run S05. Every later RTL change
names the report, review finding or failing test that calls for it (fc43724: the bench's ``poweron`` run), and CI
runs the coverage check at both levels.

Every run that decided something is listed in the following table with its record. Timing is at SS with scan flops,
clock gates, 5% derates and 30 ps setup uncertainty in; before the clock tree the clocks are ideal and parasitics
are estimated from placement. Area is the standard cell area without macros. T13's timing is the repair session's
estimate before legalization (est., e.), and its DRC figure is the router's count after its 1st iteration. The
second T15 row is the whole sign-off run on T15 with the scan input exception of func and func_off. T16's timing
is the sign-off ECO session's estimate after legalization, and its DRC figure is the router's count after its
1st iteration, before it stopped in its 3rd. T18's figures come from a sign-off run of the slack and electrical
checks only, its DRC was not checked beyond the router's 0 markers, and T18 was not adopted. S08 and T19 are the
first builds with the assertion enable and ``scan_en`` free in shift (fc43724), and their figures are the flow's
own: S08's, S09's and S10's timing is their global route's and their DRC figure the router's count at the last
iteration recorded (S08 and S09 stopped, S09 after its 15th iteration; S10 finished with 0 after its 8th). S10's second row
is the flow's report after extraction of its third ECO round, and its third row the whole sign-off run after its seventh
(SIGNOFF PASS). T19's come
from the flow's clock tree stage in its flow mode, before any ECO.

=========  =======  ==============  =========  ===========  ========  ========  =====  ==========  =====================
Run        Level    Stage reached   WNS (ps)   TNS (ps)     Hold      Overflow  DRC    Area (um2)  Record
=========  =======  ==============  =========  ===========  ========  ========  =====  ==========  =====================
S01        slice    placement       -0.07      n/a          n/a       n/a       n/a    n/a         slice_p01_outline
S02        slice    placement       +8.0       0            -0.2      n/a       n/a    4,736       slice_p01_outline
S03        slice    detailed route  +2.4       0            +7.5      0         0      7,580       slice_r01_route
S04        slice    sign-off        -35.5      -132.9       +2.3      0         0      5,287       slice_s01_signoff
T01        top      placement       -241.7     -38,692.1    +12.4     n/a       n/a    n/a         top_p01_first_place
T02        top      placement       +6.1       0            +12.5     n/a       n/a    7,340       top_p01_first_place
T03        top      placement       -11.1      -55.2        +12.4     n/a       n/a    7,854       top_p01_first_place
S05        slice    sign-off        -42.8      -704.3       -5.3      0         0      5,432       slice_s05_rerun
T04        top      placement       n/a        n/a          n/a       n/a       n/a    n/a         top_t05_stock_tree
T05        top      clock tree      -432.2     -53,578.9    -89.5     n/a       n/a    8,699       top_t05_stock_tree
S06        slice    sign-off        +5.4       0            +3.3      0         0      5,402       slice_s06_eco
T06a       top      global route    -10.3      n/a          +7.8      1,356     n/a    n/a         top_t06_strip
T06b       top      global route    +1.3       0            +2.6      0         n/a    n/a         top_t06_strip
T06b       top      final           -70.9      -945.0       -22.8     0         0      n/a         top_t06_strip
S07        slice    sign-off        +4.4       0            +2.5      0         0      5,402       slice_s07_eco_slew
T07        top      global route    +2.5       0            +13.2     0         n/a    n/a         top_t07_margins
T07        top      sign-off        -23.1      -158.7       -13.0     0         0      10,310      top_t07_margins
T08a       top      sign-off parts  -25.3      -269.0       -12.7     n/a       n/a    n/a         top_t08_eco
T08b       top      sign-off parts  -10.1      -11.3        +14.8     n/a       n/a    10,353      top_t08_eco
T08c       top      final           +1.7       0            +6.1      n/a       n/a    10,353      top_t08_eco
T09        top      sign-off parts  -152.8     -6,683.0     +6.2      0         n/a    10,353      top_t09_reroute
T10        top      sign-off        -82.7      -240.8       +6.2      0         0      10,353      top_t09_reroute
T11        top      detailed route  -63.6      -1,051.9     -32.2     0         96     n/a         top_t11_eco_place
T12        top      sign-off        -30.2      -50.6        -23.8     0         0      10,843      top_t11_eco_place
T13        top      detailed route  +2.0 est.  0 est.       -14.7 e.  n/a       1,880  n/a         top_t13_eco_repair
T14        top      sign-off        -31.5      -31.5        -7.3      0         0      10,911      top_t14_repair_route
T15        top      sign-off        -81.3      -385.9       +6.3      0         0      10,976      top_t15_trim
T15        top      sign-off        -24.3      -182.1       +6.3      0         0      10,976      top_t16_eco_signoff
T16        top      detailed route  +4.6 est.  0 est.       +6.3 e.   0         1,939  n/a         top_t16_eco_signoff
T17        top      sign-off        +7.6       0            +4.1      0         0      10,985      top_t17_signoff_route
T18        top      sign-off        -21.9      -259.1       +2.7      0         n/a    n/a         top_t18_final_route
S08        slice    detailed route  -8.7       -16.3        +1.9      0         1,470  5,432       slice_s08_rebuild
S09        slice    detailed route  -4.7       -4.8         -4.4      0         376    5,430       slice_s09_route
S10        slice    detailed route  -18.3      -317.1       +6.7      0         0      5,492       slice_s10_region
S10        slice    ECO rounds      -12.6      -12.6        -19.2     0         0      5,499       slice_s10_region
S10        slice    sign-off        +12.7      0            +7.1      0         0      5,459       slice_s10_port
T19        top      clock tree      -392.5     -66,268.2    -527.2    n/a       n/a    n/a         slice_s08_rebuild
B01        bench    RTL             n/a        n/a          n/a       n/a       n/a    n/a         bench_b01_tile_rate
=========  =======  ==============  =========  ===========  ========  ========  =====  ==========  =====================
