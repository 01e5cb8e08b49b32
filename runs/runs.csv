run,stage,cells,core_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,record
01,synthesis,122030,,,,,,,,01_first_synthesis.rst
02,detailed placement,134580,4754896,57.8,-0.103,-1.2,-0.513,0.0985,,02_scan_enable.rst
03,detailed placement,137328,4794826,57.9,-2.679,-1823.2,-0.543,,,02_scan_enable.rst
04,detailed placement,135096,4794826,57.6,-0.056,-0.3,-0.528,,,02_scan_enable.rst
05,power grid,,4794826,,,,,,,03_power_grid.rst
06,detailed placement,135540,4794826,57.6,-0.099,-0.4,-0.519,0.0993,,04_placed.rst
07,detailed placement,116375,4130761,57.4,-0.038,-0.1,-0.511,0.0987,,05_ten_antennas.rst
08,sign-off sources and early,116375,4130761,57.4,,,,,,06_signoff_sources_early.rst
09,clock tree,119235,4130761,58.6,0.527,0.0,0.100,,,07_clock_tree_groute.rst
10,global route,119235,4130761,58.6,-0.013,-0.0,0.065,3,,07_clock_tree_groute.rst
11,global route,119282,4130761,58.6,0.264,0.0,0.101,0,,08_route.rst
12,detailed route,119755,4130761,58.7,0.408,0.0,0.123,,401,08_route.rst
13,detailed route,119753,4130761,58.7,0.362,0.0,0.122,0,0,08_route.rst
14,clock tree,117764,4130761,58.2,0.183,0.0,0.101,,,09_clock_tree_and_scan.rst
15,detailed route,119662,4130761,58.8,0.375,0.0,0.121,0,0,09_clock_tree_and_scan.rst
16,sign-off,,4130761,58.3,0.236,0.0,0.121,,0,10_signoff.rst
17,sign-off,119662,4130761,58.8,0.167,0.0,0.104,,0,10_signoff.rst
18,detailed route,120055,4130761,58.7,0.336,0.0,0.122,0,0,10_signoff.rst
19,sign-off,120055,4130761,58.7,0.304,0.0,0.121,,0,10_signoff.rst
20,sign-off,119492,4130761,58.6,0.291,0.0,0.120,,0,11_closure_and_release.rst
21,release,119492,4130761,58.6,0.291,0.0,0.120,,0,11_closure_and_release.rst
22,a12 detailed placement,134894,4794826,57.5,-0.580,-0.8,-0.521,,,12_derivative_a12.rst
23,a12 detailed placement,134644,4794826,57.4,-0.024,-0.1,-0.515,,,12_derivative_a12.rst
24,a12 detailed route,136929,4794826,58.4,0.352,0.0,0.125,2,0,12_derivative_a12.rst
25,a12 sign-off,138863,4794826,58.7,0.294,0.0,0.091,,0,12_derivative_a12.rst
27,sign-off,119492,4130761,58.6,0.291,0.0,0.120,,0,12_derivative_a12.rst
28,a12 sign-off,139016,4794826,58.8,0.337,0.0,0.099,,0,13_release_1_1.rst
29,a12 release,139016,4794826,58.8,0.337,0.0,0.099,,0,13_release_1_1.rst
31,a12 release,139016,4794826,58.8,0.337,0.0,0.099,,0,13_release_1_1.rst
32,release,119492,4130761,58.6,0.291,0.0,0.120,,0,13_release_1_1.rst
34,eco sign-off partial,121529,4130761,59.0,0.173,0.0,0.120,,0,14_eco1.rst
35,a12 eco sign-off partial,140796,4794826,59.1,0.029,0.0,0.112,,0,14_eco1.rst
36,eco record,121529,4130761,59.0,0.173,0.0,0.120,,0,14_eco1.rst
37,a12 eco record,140796,4794826,59.1,0.029,0.0,0.112,,0,14_eco1.rst
38,eco release,121529,4130761,59.0,0.173,0.0,0.120,,0,14_eco1.rst
39,a12 eco release,140796,4794826,59.1,0.029,0.0,0.112,,0,14_eco1.rst
42,eco release repeat,121529,4130761,59.0,0.173,0.0,0.120,,0,14_eco1.rst
43,a12 eco release repeat (killed),,,,,,,,,14_eco1.rst
44,rev2 sign-off partial,,4130761,,0.097,0.0,0.120,,,15_rev2.rst
45,a12 rev2 sign-off partial,,4794826,,0.315,0.0,0.113,,,15_rev2.rst
46,rev2 sign-off partial after reroute,,4130761,,0.097,0.0,0.120,,,15_rev2.rst
47,rev2 sign-off partial with wire buffers,,4130761,,0.268,0.0,0.120,,,15_rev2.rst
48,a12 rev2 sign-off partial with wire buffers,,4794826,,0.328,0.0,0.113,,,15_rev2.rst
49,a12 rev2 sign-off partial spare tree level 3,,4794826,,0.326,0.0,0.122,,,15_rev2.rst
50,rev2 trial metal-only change,,4130761,,0.266,0.0,0.088,,,15_rev2.rst
51,rev2 record,124218,4130761,60.0,0.266,0.0,0.120,,0,15_rev2.rst
52,a12 rev2 record,144642,4794826,60.3,0.321,0.0,0.122,,0,15_rev2.rst
53,ci rev2,,,,,,,,,15_rev2.rst
54,rev2 release,124218,4130761,60.0,0.266,0.0,0.120,,0,15_rev2.rst
55,a12 rev2 release (killed),,,,,,,,,15_rev2.rst
56,ci rev2 release commit,,,,,,,,,15_rev2.rst
57,a12 rev2 release,144642,4794826,60.3,0.321,0.0,0.122,,0,15_rev2.rst
58,worst paths of release 1.1 against rev2,,,,,,,,,15_rev2.rst
59,ci rev2 after release,,,,,,,,,15_rev2.rst
60,inits segment of restart on revisions 3 and 2,,,,,,,,,16_rev3.rst
61,tracking with initialisations,,,,,,,,,16_rev3.rst
62,rev3 frozen equiv rtl timing (10 and 12),124218,,,0.277,0.0,0.120,,0,16_rev3.rst
63,rev3 timing before the traced fixes,,,,0.266,0.0,,,,16_rev3.rst
64,rev3 function checks (10 and 12),,,,,,,,,16_rev3.rst
65,rev3 remaining sign-off groups (stopped in gatesim),,,,,,,,0,16_rev3.rst
66,ci rev3 release commit alone,,,,,,,,,16_rev3.rst
67,rev3 release,124218,4130761,60.03,0.277,0.0,0.120,,0,16_rev3.rst
68,a12 rev3 release,144642,4794826,60.3,0.327,0.0,0.122,,0,16_rev3.rst
91,rev4 frozen timing goals (10) on the run 82 layout,,,,0.191,0.0,0.120,,,17_rev4.rst
92,a12 rev4 frozen timing goals on the run 82 layout,,,,0.228,0.0,0.056,,,17_rev4.rst
93,rev4 frozen timing goals (10) repair timed as sign-off,,,,0.276,0.0,0.120,,,17_rev4.rst
94,a12 rev4 frozen timing goals repair timed as sign-off,,,,0.327,0.0,0.056,,,17_rev4.rst
95,rev4 frozen timing goals (10) with the traced fix,,,,0.329,0.0,0.120,,,17_rev4.rst
96,rev4 record (10),,,,,,,,,17_rev4.rst
97,a12 rev4 record,,,,,,,,,17_rev4.rst
98,rev4 release,126762,4130761,60.52,0.329,0.0,0.120,,0,17_rev4.rst
99,ci rev4 release commit beside run 98,,,,,,,,,17_rev4.rst
100,a12 rev4 release,148008,4794826,60.88,0.327,0.0,0.056,,0,17_rev4.rst
101,rev4 survivor proofs with the mended harness,,,,,,,,,17_rev4.rst
102,ci f92cfce alone,,,,,,,,,17_rev4.rst
103,rev4 frozen timing goals (10) on the guarded layout,,,,0.329,0.0,0.120,,,17_rev4.rst
104,a12 rev4 frozen timing goals on the guarded layout,,,,0.327,0.0,0.056,,,17_rev4.rst
105,a12 release 1.4 layout timing group,,,,0.327,0.0,-0.521,,,17_rev4.rst
106,rev4 record (10) guarded,,,,,,,,,17_rev4.rst
107,a12 rev4 record guarded,,,,,,,,,17_rev4.rst
108,rev4 release guarded,126762,4130761,60.52,0.329,0.0,0.120,,0,17_rev4.rst
109,ci rev4 release commit 52a9f80 beside run 108,,,,,,,,,17_rev4.rst
110,a12 rev4 release guarded,148008,4794826,60.88,0.327,0.0,0.056,,0,17_rev4.rst
111,ci e622028 alone,,,,,,,,,17_rev4.rst
112,ci 52f1d7f alone,,,,,,,,,17_rev4.rst
113,ci aa14dd0 alone,,,,,,,,,17_rev4.rst
114,ci b8283db alone,,,,,,,,,17_rev4.rst
