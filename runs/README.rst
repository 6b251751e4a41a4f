Runs
====

Each run that reached a stage has a record in this folder. Figures are at the
slow corner with 5% OCV; a dash marks a figure that the stage does not give.

=================================  ===========  ==================  =========  =====  ========  =====  ==========
run                                stage        WNS (ps)            TNS (ps)   hold   overflow  DRC    area (um2)
=================================  ===========  ==================  =========  =====  ========  =====  ==========
2026-12-24-slice-synth             synthesis    -44 (estimate)      \-         \-     \-        \-     9,780
2026-12-24-slice-place             placement    core -28.9,         -1,338     \-     0.098     \-     11,637
                                                tx +130.1,
                                                rx -4.8
2026-12-24-top-synth               synthesis    -5 (estimate)       \-         \-     \-        \-     9,256
2026-12-24-top-place               placement    core -45.7,         -61,378    \-     0.096     \-     12,231
                                                tx +418.7,
                                                rx -31.4
2026-12-24-top-place (second run)  placement    core -39.2,         -56,131    \-     0.096     \-     12,217
                                                tx +144.7,
                                                rx -35.2
2026-12-24-slice-scan              placement    \-                  \-         \-     \-        \-     \-
2026-12-24-slice-route (run 1)     ECO          -15.1 routed,       0          +10.0  499       0      12,730
                                                +0.7 after ECO
2026-12-24-slice-route (run 2)     ECO          +12.4 routed,       0          +10.0  435       0      12,453
                                                +8.4 after ECO
2026-12-24-slice-route (run 3)     ECO          +23.8 routed,       0          +10.0  181       0      12,551
                                                +1.9 after ECO
2026-12-24-slice-signoff           sign-off     +12.4               0          +8.6   \-        0      12,491
2026-12-24-slice-signoff (run 4)   sign-off     +17.7               0          +9.2   182       0      12,389
2026-12-24-slice-signoff (run 5)   sign-off     +18.8               0          +9.2   182       0      12,390
2026-12-24-top-cts                 clock tree   core +6.2           0          +9.9   \-        \-     12,640
2026-12-24-top-route               ECO          core +69.7 routed,  0          +10.0  57        0      14,145
                                                +8.4 after ECO
2026-12-24-top-ir                  ECO          core +74.7 routed,  0          +13.1  51        0      13,664
                                                +7.4 after ECO
2026-12-24-top-ir (run 2)          ECO          core +58.5 routed,  0          +19.6  107       0      13,825
                                                +7.0 after ECO
2026-12-24-top-signoff             sign-off     core +21.9          0          +7.7   \-        0      14,033
2026-12-24-slice-signoff (run 6)   sign-off     +11.4               0          +8.3   \-        0      12,433
2026-12-24-slice-ir                ECO          +15.7 routed,       -11.1      +10.0  226       0      12,377
                                                -1.9 after ECO
2026-12-24-top-taps (run 2)        ECO          core +82.3 routed,  0          +24.6  43        0      13,603
                                                +11.3 after ECO
2026-12-24-flat-final              flat timing  core -90.7 flat     \-         +7.4   \-        \-     \-
2026-12-24-scan-sim                simulation   \-                  \-         \-     \-        \-     \-
2026-12-24-equiv                   equivalence  \-                  \-         \-     \-        \-     \-
2026-12-25-flat-boundary           flat timing  core -90.7 flat     \-         +7.4   \-        \-     \-
2026-12-25-handoff                 hand-off     slice -11.2,        \-         +12.8  \-        \-     \-
                                                top +6.1
retrain_latency                    simulation   \-                  \-         \-     \-        \-     \-
retrain_latency_earlier_netlist    simulation   \-                  \-         \-     \-        \-     \-
2026-12-25-slice-outline (run 4)   ECO          +16.0 routed        0          +9.3   \-        0      12,572
2026-12-25-top-outline             ECO          core +19.9 routed   0          +7.6   \-        0      \-
2026-12-25-boundary-fix            flat timing  core +21.0 flat     \-         +7.6   \-        \-     \-
2026-12-25-slice-signoff           sign-off     +37.3               0          +8.9   \-        0      12,572
2026-12-25-handoff-final           hand-off     slice +2.0,         \-         +9.3   \-        \-     \-
                                                top +8.0
2026-12-25-top-signoff             sign-off     core +31.8          0          +8.9   \-        0      14,385
2026-12-25-top-ir                  sign-off     \-                  \-         \-     \-        \-     \-
2026-12-25-release                 sign-off     +37.3 (slice)       0          +8.9   \-        0      12,572
retrain_latency_netlist            simulation   \-                  \-         \-     \-        \-     \-
2026-12-25-flat-shift              flat timing  shift +81.3 flat    \-         +9.3   \-        \-     \-
2026-12-25-make-signoff            sign-off     slice +37.3,        0          +8.9   \-        0      14,385
                                                top +31.8
2026-12-25-top-function            sign-off     \-                  \-         \-     \-        \-     \-
2026-12-25-release-signoff         sign-off     slice +37.3,        0          +8.9   \-        0      14,385
                                                top +31.8
2026-12-25-handoff-release         hand-off     slice +2.0,         \-         +9.3   \-        \-     \-
                                                top +8.0
2026-12-25-marker-tags             sign-off     core +25.8          0          +8.9   \-        0      14,002
2026-12-25-release-1.1-signoff     sign-off     slice +37.3,        0          +8.9   \-        0      14,002
                                                top +25.8
2026-12-25-handoff-1.1             hand-off     slice +2.0,         \-         +9.3   \-        \-     \-
                                                top -1.2
2026-12-26-release-1.1-signoff     sign-off     slice +37.3,        0          +8.9   \-        0      14,002
                                                top +25.8
2026-12-26-handoff-1.1             hand-off     slice +2.0,         \-         +9.3   \-        \-     \-
                                                top -1.2
2026-12-26-release-1.2-signoff     sign-off     slice +37.3,        0          +8.8   \-        0      15,068
                                                top +15.7 (top
                                                fails ``record``)
2026-12-26-handoff-1.2             hand-off     slice +37.4,        \-         +8.8   \-        \-     \-
                                                top +15.7
2026-12-27-release-1.3-signoff     sign-off     slice +21.0,        0          +9.1   \-        0      14,268
                                                top +30.5 (top
                                                fails ``levels``,
                                                ``record``)
2026-12-27-handoff-1.3             hand-off     slice +21.5,        \-         +9.1   \-        \-     \-
                                                top +32.0
2026-12-27-release-1.3-clean       sign-off     slice +21.0,        0          +9.1   \-        0      14,268
                                                top +30.5
2026-12-27-handoff-1.3-clean       hand-off     slice +21.5,        \-         +9.1   \-        \-     \-
                                                top +32.0
=================================  ===========  ==================  =========  =====  ========  =====  ==========
