Runs
====

Each row is one run of the flow or of the sign-off command. Slack is in ps,
setup at the slow corner and hold at the fast corner. Overflow is the global
router's count of tracks over the derated capacity, and DRC the detailed
router's violations. Area is the cell area with macros (and partitions, for
the top). A record of each run that decided something is linked in the first
column.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 9 8 9 10 8 10

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_first_synthesis`
     - 0129a7c
     - csb_bank
     - synthesis
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 4,556
   * - :doc:`r01_first_synthesis`
     - 0129a7c
     - csb_bcast
     - synthesis
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 2,292
   * - :doc:`r01_first_synthesis`
     - 0129a7c
     - mallet_csb
     - synthesis
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 3,229
   * - first placement
     - 0129a7c
     - csb_bank
     - placement
     - +19.3
     - 0
     - n/a
     - n/a
     - n/a
     - not recorded
   * - first placement
     - 0129a7c
     - csb_bcast
     - placement
     - +47.7
     - 0
     - n/a
     - n/a
     - n/a
     - not recorded
   * - first placement
     - 0129a7c
     - mallet_csb
     - placement
     - +20.3
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r02_link_queue`
     - a559cff
     - mallet_csb
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r03_route`
     - 40460e2
     - csb_bank
     - route
     - +16.4
     - 0
     - +3.9
     - 18
     - 0
     - 4,870
   * - :doc:`r03_route`
     - 40460e2
     - csb_bcast
     - route
     - +22.4
     - 0
     - +4.9
     - 8
     - 0
     - 2,626
   * - :doc:`r03_route`
     - 40460e2
     - mallet_csb
     - route
     - +50.8
     - 0
     - +6.0
     - 3,394
     - 0
     - 45,459
   * - :doc:`r04_signoff`
     - 70816c5
     - csb_bank
     - sign-off
     - +15.6
     - 0
     - +3.5
     - n/a
     - 0
     - 4,824
   * - :doc:`r04_signoff`
     - 79f066d
     - csb_bcast
     - sign-off
     - +26.9
     - 0
     - +4.8
     - n/a
     - 0
     - 2,584
   * - :doc:`r04_signoff`
     - 838c3eb
     - csb_bcast
     - sign-off
     - +16.9
     - 0
     - +5.2
     - n/a
     - 0
     - 2,586
   * - :doc:`r04_signoff`
     - aad5d36
     - csb_bank
     - sign-off
     - +7.8
     - 0
     - +5.6
     - n/a
     - 0
     - 4,780
   * - :doc:`r04_signoff`
     - aad5d36
     - mallet_csb
     - sign-off
     - +52.0
     - 0
     - +1.1
     - n/a
     - 4 rules
     - 79,825 die
   * - :doc:`r05_top_congestion`
     - 7891284
     - mallet_csb
     - global route
     - +36.9
     - 0
     - +6.4
     - 3,355
     - n/a
     - n/a
   * - :doc:`r05_top_congestion`
     - b7aeea1
     - mallet_csb
     - global route
     - +54.4
     - 0
     - +7.9
     - 0
     - n/a
     - n/a
   * - :doc:`r08_release`
     - f1539dc
     - csb_bank
     - global route
     - +16.7
     - 0
     - +6.6
     - 138
     - n/a
     - 4,834
   * - :doc:`r08_release`
     - f1539dc
     - csb_bcast
     - global route
     - +28.8
     - 0
     - +6.2
     - 18
     - n/a
     - 2,618
   * - :doc:`r08_release`
     - f1539dc
     - mallet_csb
     - global route
     - +54.8
     - 0
     - +7.8
     - 0
     - n/a
     - 45,453
   * - :doc:`r08_release`
     - f1539dc
     - csb_bank
     - sign-off
     - +21.3
     - 0
     - +2.2
     - n/a
     - 0
     - 9,010 die
   * - :doc:`r08_release`
     - f1539dc
     - csb_bcast
     - sign-off
     - +31.5
     - 0
     - +4.3
     - n/a
     - 0
     - 4,688 die
   * - :doc:`r08_release`
     - f1539dc
     - mallet_csb
     - sign-off
     - +68.3
     - 0
     - +6.3
     - n/a
     - 0
     - 79,825 die
   * - :doc:`r09_refresh_eco`
     - a2234de
     - csb_bcast
     - ECO sign-off
     - +30.4
     - 0
     - +4.4
     - n/a
     - 0
     - 4,688 die
   * - :doc:`r10_release_1_1`
     - 475b49f
     - csb_bank
     - sign-off
     - +21.3
     - 0
     - +2.2
     - n/a
     - 0
     - 9,010 die
   * - :doc:`r10_release_1_1`
     - 475b49f
     - csb_bcast
     - sign-off
     - +30.4
     - 0
     - +4.4
     - n/a
     - 0
     - 4,688 die
   * - :doc:`r10_release_1_1`
     - 475b49f
     - mallet_csb
     - sign-off
     - +68.3
     - 0
     - +6.3
     - n/a
     - 0
     - 79,825 die
   * - :doc:`r11_power_analysis`
     - 475b49f
     - every level
     - power analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r12_layouts_1_2`
     - 554febe
     - csb_bank
     - sign-off (stopped run)
     - +5.2
     - 0
     - +7.0
     - n/a
     - 0
     - 9,010 die
   * - :doc:`r12_layouts_1_2`
     - 554febe
     - csb_bcast
     - sign-off (stopped run)
     - +11.8
     - 0
     - +11.2
     - n/a
     - 0
     - 4,688 die
   * - :doc:`r12_layouts_1_2`
     - d03e75b
     - csb_bank
     - global route
     - +4.4
     - 0
     - -0.4
     - 1
     - n/a
     - 4,629
   * - :doc:`r12_layouts_1_2`
     - d03e75b
     - csb_bank
     - final
     - +15.6
     - 0
     - +3.5
     - n/a
     - 0
     - 4,640
   * - :doc:`r12_layouts_1_2`
     - d03e75b
     - csb_bcast
     - global route
     - +17.3
     - 0
     - -26.9
     - 3
     - n/a
     - 2,604
   * - :doc:`r12_layouts_1_2`
     - d03e75b
     - csb_bcast
     - final
     - +18.6
     - 0
     - +9.1
     - n/a
     - 0
     - 2,632
   * - :doc:`r12_layouts_1_2`
     - d03e75b
     - mallet_csb
     - global route
     - +40.2
     - 0
     - -27.3
     - 0
     - n/a
     - 45,011
   * - :doc:`r12_layouts_1_2`
     - d03e75b
     - mallet_csb
     - ECO
     - +42.0
     - 0
     - +10.0
     - n/a
     - 0
     - 45,021
   * - :doc:`r13_release_1_2`
     - ff374f3
     - csb_bank
     - sign-off
     - +19.5
     - 0
     - +5.2
     - n/a
     - 0
     - 9,010 die
   * - :doc:`r13_release_1_2`
     - ff374f3
     - csb_bcast
     - sign-off
     - +15.4
     - 0
     - +8.1
     - n/a
     - 0
     - 4,688 die
   * - :doc:`r13_release_1_2`
     - ff374f3
     - mallet_csb
     - sign-off
     - +40.6
     - 0
     - +8.3
     - n/a
     - 0
     - 79,825 die
   * - :doc:`r14_handoff_and_macro_clocks`
     - 5e5c870
     - csb_bcast
     - global route
     - +28.6
     - 0
     - +4.9
     - 1
     - n/a
     - 2,589
   * - :doc:`r14_handoff_and_macro_clocks`
     - 5e5c870
     - csb_bcast
     - final
     - +20.3
     - 0
     - +9.0
     - n/a
     - 0
     - 2,599
   * - :doc:`r14_handoff_and_macro_clocks`
     - 5e5c870
     - csb_bcast
     - sign-off (slack, electrical, power)
     - +22.5
     - 0
     - +8.3
     - n/a
     - n/a
     - 4,688 die
   * - :doc:`r15_release_1_2`
     - ade4d75
     - csb_bank
     - global route
     - +4.4
     - 0
     - -0.4
     - 1
     - n/a
     - 4,629
   * - :doc:`r15_release_1_2`
     - ade4d75
     - csb_bcast
     - global route
     - +28.6
     - 0
     - +4.9
     - 1
     - n/a
     - 2,589
   * - :doc:`r15_release_1_2`
     - ade4d75
     - mallet_csb
     - global route
     - +29.0
     - 0
     - -9.3
     - 0
     - n/a
     - 44,988
   * - :doc:`r15_release_1_2`
     - ade4d75
     - mallet_csb
     - ECO
     - +42.4
     - 0
     - +10.1
     - n/a
     - 0
     - 44,996
   * - :doc:`r15_release_1_2`
     - ade4d75
     - csb_bank
     - sign-off
     - +19.5
     - 0
     - +5.2
     - n/a
     - 0
     - 9,010 die
   * - :doc:`r15_release_1_2`
     - ade4d75
     - csb_bcast
     - sign-off
     - +22.5
     - 0
     - +8.3
     - n/a
     - 0
     - 4,688 die
   * - :doc:`r15_release_1_2`
     - ade4d75
     - mallet_csb
     - sign-off
     - +49.6
     - 0
     - +6.3
     - n/a
     - 0
     - 79,825 die
   * - :doc:`r16_metal_eco`
     - 27e809b
     - csb_bcast
     - metal ECO
     - +20.3
     - 0
     - +9.0
     - n/a
     - 0
     - 2,599
   * - :doc:`r16_metal_eco`
     - 27e809b
     - mallet_csb
     - metal ECO
     - +42.4
     - 0
     - +10.1
     - n/a
     - 0
     - 44,996
   * - :doc:`r17_release_1_3`
     - 64243bd
     - csb_bank
     - sign-off
     - +19.5
     - 0
     - +5.2
     - n/a
     - 0
     - 9,010 die
   * - :doc:`r17_release_1_3`
     - 64243bd
     - csb_bcast_eco
     - sign-off
     - +21.7
     - 0
     - +8.3
     - n/a
     - 0
     - 4,688 die
   * - :doc:`r17_release_1_3`
     - 64243bd
     - mallet_csb_eco
     - sign-off
     - +49.6
     - 0
     - +6.3
     - n/a
     - 0
     - 79,825 die
   * - :doc:`r18_gap_833`
     - fc007e6
     - csb_bank
     - timing at 833 ps
     - -74.6
     - -5,577
     - n/a
     - n/a
     - n/a
     - 9,010 die
   * - :doc:`r18_gap_833`
     - fc007e6
     - csb_bcast_eco
     - timing at 833 ps
     - -4.4
     - -55
     - n/a
     - n/a
     - n/a
     - 4,688 die
   * - :doc:`r18_gap_833`
     - fc007e6
     - mallet_csb_eco
     - timing at 833 ps
     - -58.5
     - -1,774
     - n/a
     - n/a
     - n/a
     - 79,825 die
   * - :doc:`r20_layouts_1_4`
     - b42adf5
     - csb_bank
     - grt and sign-off slack
     - +18.7
     - 0
     - +9.1
     - 1
     - 0
     - n/a
   * - :doc:`r20_layouts_1_4`
     - b42adf5
     - csb_bcast
     - grt and sign-off slack
     - +27.6
     - 0
     - +9.8
     - 1
     - 0
     - n/a
   * - :doc:`r21_release_1_4`
     - 3e7bf91
     - csb_bank
     - release sign-off
     - +18.7
     - 0
     - +9.1
     - 1
     - 0
     - 4,644
   * - :doc:`r21_release_1_4`
     - 3e7bf91
     - csb_bcast
     - release sign-off
     - +27.6
     - 0
     - +9.8
     - 1
     - 0
     - 2,568
   * - :doc:`r21_release_1_4`
     - 3e7bf91
     - mallet_csb
     - release sign-off
     - +27.7
     - 0
     - +5.1
     - 1
     - 0
     - 44,841
   * - :doc:`r22_release_1_5`
     - d581790
     - csb_bank
     - release sign-off
     - +17.9
     - 0
     - +9.1
     - 1
     - 0
     - 4,652
   * - :doc:`r22_release_1_5`
     - d581790
     - csb_bcast
     - release sign-off
     - +24.3
     - 0
     - +8.8
     - 6
     - 0
     - 2,574
   * - :doc:`r22_release_1_5`
     - d581790
     - mallet_csb
     - release sign-off
     - +30.0
     - 0
     - +5.9
     - 1
     - 0
     - 44,820
