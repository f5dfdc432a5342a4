====
Runs
====

One row for each run that decided something. WNS, TNS and hold are core_clk's at SS unless
the row says otherwise. Area is the standard-cell area without fill and taps. Figures that
rest on the macros' typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 153e7df
     - repair (stage 6)
     - +16.1
     - 0
     - +17.7, ideal clocks
     - none in a trial global route
     - not run
     - 12,814
     - r01_first_placement.rst
   * - r02
     - f021773
     - repair (stage 6)
     - +24.4
     - 0
     - +23.0, ideal clocks
     - not run
     - not run
     - 12,887
     - r02_placement.rst
   * - r03
     - 69925ca
     - ECO after detailed route
     - +21.2
     - 0
     - +12.1 at FF
     - none over the real track count
     - 3 router markers
     - 12,897
     - r03_first_route.rst
   * - r04
     - b566546
     - ECO after detailed route, GDS, views
     - +13.4
     - 0
     - +12.1 at FF
     - none over the real track count
     - 0 router markers
     - 14,530
     - r04_full_flow.rst
   * - r05
     - 119b643
     - full sign-off of the r04 layout
     - +21.1 (sign-off)
     - 0 in func
     - +11.8 at FF (sign-off)
     - none
     - 0 (deck on 117 of 585 windows), LVS pass
     - 14,530
     - r05_first_signoff.rst
   * - r06, r07
     - 5593c40
     - partial sign-off of the final layout
     - +21.9 (sign-off)
     - 0 in func
     - -1.2 at FF in shift, one endpoint
     - none
     - 0 router markers
     - not recorded
     - r06_final_layout.rst
   * - r08
     - d68f3ee
     - full flow with the second review's RTL; partial sign-off (timing, electrical,
       power, ir)
     - +17.4 (sign-off)
     - 0 in func
     - +12.7 at FF (sign-off), shift passes
     - none
     - 0 router markers
     - 14,605
     - r08_review_changes.rst
   * - r09
     - bc926f2
     - full sign-off from a clean checkout (layout of r08), SIGNOFF PASS
     - +17.4 (sign-off)
     - 0
     - +12.7 at FF (sign-off)
     - none
     - 0 violations, LVS pass
     - 14,605
     - r09_full_signoff.rst
   * - r10
     - 0375c26
     - full flow on the 3.50:1 outline; sign-off stopped after 25 checks passed; fenced
       forward-path trials
     - +3.6 (ECO stage)
     - 0
     - +14.5 at FF (ECO stage)
     - 84 tracks at the end of global route
     - 0 router markers
     - 14,580
     - r10_outline.rst
   * - r11
     - ac97584
     - hand-off and full sign-off from a clean checkout, SIGNOFF PASS; own reset check
       failed on scan_out[13]
     - +22.9 (sign-off)
     - 0
     - +14.0 at FF (sign-off)
     - 113 tracks at the end of global route
     - 0 violations, LVS pass
     - 14,640
     - r13_release.rst
   * - r12
     - 275bb7f
     - hand-off from a clean checkout; own reset check failed on scan_out[31], sign-off
       not run
     - +21.4 (ECO stage)
     - 0
     - +14.4 at FF (ECO stage)
     - 87 tracks at the end of global route
     - 0 router markers
     - 14,591
     - r13_release.rst
   * - r13
     - 640a89b
     - release 1.0: hand-off, full sign-off and the release run from a clean checkout,
       SIGNOFF PASS, every own check passed
     - +19.3 (sign-off)
     - 0
     - +12.3 at FF (sign-off)
     - 90 tracks at the end of global route
     - 0 violations, LVS pass
     - 14,547
     - r13_release.rst
   * - r14
     - 17c8ddf
     - ECO 1 stage on release 1.0's database, frozen check; an earlier draft of the patch
       with a partial sign-off
     - +9.6 (ECO stage)
     - 0
     - +12.5 at FF (ECO stage)
     - not run (incremental route)
     - 0 router markers
     - not recorded
     - r14_eco1.rst
   * - r15
     - d5288c6
     - release 1.1: ECO 1, hand-off, full sign-off and the release run from a clean
       checkout, SIGNOFF PASS, every own check passed
     - +19.2 (sign-off)
     - 0
     - +12.3 at FF (sign-off)
     - not run (incremental route)
     - 0 violations, LVS pass
     - 14,549
     - r15_release11.rst
   * - r16
     - d352b43
     - release 2.0 candidate: hand-off and full sign-off of the second layout, SIGNOFF FAIL
       on the drop goal (VDD 2.07% at u_tap_ram_2), every other check and every own check
       passed
     - +18.3 (sign-off)
     - 0
     - +13.6 at FF (sign-off)
     - 122 edges over the adjusted capacity, all with free tracks
     - 0 violations, LVS pass
     - 14,904
     - r16_second_layout.rst
   * - r17
     - b6fa90a
     - release 2.0 candidate: tap tables between the fed straps, hand-off and full sign-off,
       SIGNOFF PASS with the drop goal met (VDD 1.89%, VSS 1.76%), every own check passed
     - +13.1 (sign-off)
     - 0
     - +13.4 at FF (sign-off)
     - 105 edges over the adjusted capacity, all with free tracks
     - 0 violations, LVS pass
     - 14,870
     - r17_release20.rst
   * - r18
     - 09f2e87
     - release 2.0's release run: hand-off, full sign-off with the record (SIGNOFF PASS,
       the record unchanged), ``--release`` (SIGNOFF PASS, 29 checks), releases 1.0 and 1.1
       rebuilt to their manifests and signed off (SIGNOFF PASS each, with their records); the layout is r17's
     - +13.1 (sign-off)
     - 0
     - +13.4 at FF (sign-off)
     - 105 edges over the adjusted capacity, all with free tracks
     - 0 violations, LVS pass
     - 14,870
     - r18_release.rst
   * - r19
     - d940d3b (record written at 47bb161)
     - release 2.1's release run: ECO 2 on release 2.0's database with 8 spares, M2 to M4
       only; hand-off (abstract release 2.0's byte for byte), full sign-off with the record
       (SIGNOFF PASS, 29 checks, the record unchanged), ``--release`` (SIGNOFF PASS, 30
       checks), release 2.0 signed off again (SIGNOFF PASS with its record); releases 2.0,
       1.1 and 1.0 rebuilt to their manifests
     - +13.1 (sign-off)
     - 0
     - +13.4 at FF (sign-off)
     - not run (metal-only ECO; the 24 changed nets routed with every other net held)
     - 0 violations, LVS pass
     - 14,870
     - r19_release21.rst
   * - r20
     - bd93d20 to 8dc1f75
     - release 3.0's development: RTL, first synthesis (76,614 cells), flow-added cells of
       release 2.1 traced by class, outline of 443 rows by 7,953 sites, drop trials on
       three feed rows, layout to the ECO stage, full sign-off with the record (SIGNOFF PASS,
       29 checks)
     - +25.5 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 3 tracks at the north edge near x = 198 um, cleared by detailed routing
     - 0 violations, LVS pass
     - 12,622
     - r20_release30_layout.rst
   * - r21
     - 7ab6995 (record written at 8dc1f75)
     - release 3.0's release run: hand-off, full sign-off with the record (SIGNOFF PASS, 29
       checks, the record unchanged), ``--release`` (SIGNOFF PASS, 30 checks), release 2.1
       signed off again (SIGNOFF PASS with its record); releases 2.1, 2.0, 1.1 and 1.0
       rebuilt to their manifests; the layout is r20's
     - +25.5 (sign-off)
     - 0
     - +5.8 at FF (sign-off)
     - 3 tracks at the north edge near x = 198 um, cleared by detailed routing
     - 0 violations, LVS pass
     - 12,622
     - r21_release30.rst
   * - r22
     - ff48f64 to 73d4fef
     - release 3.1's development: grid share by the spacing table, grid attempts (trials and
       routed layouts), the shift-mode crossing search and its constraints, layout from
       synthesis, full sign-off with the record (SIGNOFF PASS, 29 checks)
     - +25.1 (sign-off)
     - 0
     - +9.8 at FF (sign-off)
     - 77 at global route (63 on M6, tightest 103% at (165, 39) um), cleared by detailed
       routing
     - 0 violations, LVS pass
     - 12,657
     - r22_release31_layout.rst
   * - r23
     - 73d4fef
     - release 3.1's release run: hand-off from a clean checkout, full sign-off with
       ``--release`` (SIGNOFF PASS, 30 checks, the record's 19 items among them) and every
       own check; the layout is r22's, byte for byte
     - +25.1 (sign-off)
     - 0
     - +9.8 at FF (sign-off)
     - as r22
     - 0 violations, LVS pass
     - 12,657
     - r23_release31.rst
