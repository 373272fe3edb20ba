Runs
====

One row for each run that decided something. Figures at placement use ideal clocks, the SS corner with
5% OCV, the locked uncertainty and scan flops; the memories' figures rest on typical-only views and are
estimates. From R09 on, figures of a routed level come from its final stage report, on extracted wires;
those of R14 to R20 come from sign-off, except the top rows of R20a and R20b, which come from the flow's final report.

==== ========== ========= ================ ============ ============ ========= ======== ===== =================== ========================
Run  Commit     Level     Stage reached    WNS (SS)     TNS (SS)     Hold      Overflow DRC   Area (cells, um2)   Record
==== ========== ========= ================ ============ ============ ========= ======== ===== =================== ========================
R01  4706aed    sfd_lane  synthesis, K = 8 -35 ps est.  -154 ps      -         -        -     4,100               r01_first_synthesis.rst
R01  4706aed    pewee_sfd synthesis        -456 ps pclk -            -         -        -     19,097 (own)        r01_first_synthesis.rst
R02  b107751    sfd_lane  placement, K = 8 +30.0 ps     0            met       -        -     4,038               r02_first_placement.rst
R02  b107751    pewee_sfd placement        -55.6 ps     -223.5 ps    met       -        -     8,782               r02_first_placement.rst
R03  96220d1    both      early sign-off   -            -            -         -        -     -                   r03_early_signoff.rst
R04  d846be7    sfd_lane  bench, mutants   -            -            -         -        -     -                   r04_partition_bench.rst
R05  890debb    pewee_sfd bench            -            -            -         -        -     -                   r05_top_bench.rst
R06  d00708f    sfd_lane  place, K = 10    +38.6 ps     0            met       -        -     4,709               r06_placement_k10.rst
R06  d00708f    pewee_sfd placement        +41.6 ps     0            met       -        -     8,909               r06_placement_k10.rst
R07  890debb    sfd_lane  placement, K = 8 +47.6 ps     0            met       -        -     4,075               r07_ci_placement_k8.rst
R07  890debb    pewee_sfd placement        -47.7 ps     -84.6 ps     met       -        -     8,938               r07_ci_placement_k8.rst
R08  c0027a9    sfd_lane  placement, K = 8 +73.2 ps     0            met       -        -     4,107               r08_reset_share.rst
R08  c0027a9    pewee_sfd placement        +41.5 ps     0            met       -        -     8,792               r08_reset_share.rst
R09  213a45a    sfd_lane  GDS, K = 8       +36.9 ps     0            +8.0 ps   0        0     4,325               r09_partition_route.rst
R10  5d7b9b4    pewee_sfd bench, mutants   -            -            -         -        -     -                   r10_reset_beats.rst
R11  91c8f3c    sfd_lane  sign-off, K = 10 +37.0 ps     0            +6.3 ps   0        0     4,986               r11_k10_and_top_route.rst
R11  bf3ae4d    pewee_sfd global route     -60.9 ps     -568.2 ps    +11.2 ps  0        -     10,439              r11_k10_and_top_route.rst
R12  616632e    sfd_lane  sign-off PASS    +47.2 ps     0            +9.6 ps   0        0     4,970               r12_top_routed.rst
R12  afe9081    pewee_sfd GDS, sign-off    +16.1 ps     0            +6.2 ps   0        0     10,489              r12_top_routed.rst
R13  79d28b3    sfd_lane  sign-off, K = 10 +78.1 ps     0            +9.8 ps   0        0     5,002               r13_closure.rst
R13a cc539eb    pewee_sfd sign-off subsets +22.1 ps     0            +1.0 ps   0        -     10,580              r13_closure.rst
R13b 51e0982    pewee_sfd GDS              +1.0 ps      0            +0.3 ps   0        -     10,168              r13_closure.rst
R14  b4dfdf9    sfd_lane  sign-off PASS    +78.1 ps     0            +9.8 ps   0        0     5,002               r14_signoff.rst
R14  b4dfdf9    pewee_sfd sign-off, not    +8.0 ps      0            +0.3 ps   0        -     10,312              r14_signoff.rst
                          ended
R15  60a6bc9    sfd_lane  sign-off PASS    +78.1 ps     0            +9.8 ps   0        0     5,002               r15_signoff.rst
R15  60a6bc9    pewee_sfd sign-off PASS    +8.0 ps      0            +8.1 ps   0        0     10,332              r15_signoff.rst
R16  40617cf    sfd_lane  release PASS     +78.1 ps     0            +9.8 ps   0        0     5,002               r16_release.rst
R16  40617cf    pewee_sfd release PASS     +8.0 ps      0            +8.1 ps   0        0     10,332              r16_release.rst
R17  62fdaf6    sfd_lane  release PASS     +78.1 ps     0            +9.8 ps   0        0     5,002               r17_rebuild.rst
R17  62fdaf6    pewee_sfd release PASS     +8.0 ps      0            +8.1 ps   0        0     10,332              r17_rebuild.rst
R18  00b2f6a    sfd_lane  sign-off PASS    +61.6 ps     0            +8.2 ps   0        0     4,982               r18_repairs.rst
R18  4525f65    pewee_sfd sign-off FAIL    +11.7 ps     0            +8.1 ps   0        0     10,898              r18_repairs.rst
R19  e3b7196    sfd_lane  release PASS     +61.6 ps     0            +8.2 ps   0        0     4,982               r19_release.rst
R19  f55e865    pewee_sfd release PASS     +19.1 ps     0            +8.1 ps   0        0     10,888              r19_release.rst
R20a 6e0cd75    sfd_lane  sign-off FAIL    +53.4 ps     0            +9.1 ps   0        0     5,000               r20_drop_count.rst
R20a 6e0cd75    pewee_sfd final, 27% SLVT  -0.0 ps flow 0            +10.2 ps  0        0     11,235              r20_drop_count.rst
R20  5aed466    sfd_lane  release PASS     +57.0 ps     0            +8.9 ps   0        0     4,999               r20_drop_count.rst
R20  545b1fc    pewee_sfd release FAIL     +3.3 ps      0            +9.2 ps   0        0     10,252              r20_drop_count.rst
R20b 9f6aab5    pewee_sfd final (flow)     +18.7 ps     0            +10.4 ps  0        0     10,253              r20_drop_count.rst
==== ========== ========= ================ ============ ============ ========= ======== ===== =================== ========================
