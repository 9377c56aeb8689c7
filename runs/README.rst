Runs
====

Each row is one run of the flow that decided something. Slack figures are at SS in mode func with 5% derates and the SDC's uncertainty, at DDR5-6800 up to r24 and at DDR5-8000 from r25 on. Placement figures use ideal clocks and placement parasitics. Area is standard-cell area without taps or macros, and from r29 on without the spare cells. A record of each run is in the file named in the first column.

From the clock tree on, the hold figure is the worst over the modes and corners that the run timed. Figures of the clock tree and global-route stages are estimates, those of a routed layout come from extracted wires, and the sign-off rows are the sign-off command's own. A commit followed by "+" is a working tree above that commit, with the flow changes that the record describes.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 10 10 10 10 8 14

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_first_synthesis`
     - 551f81b
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,339
   * - :doc:`r02_first_placement`
     - f537328
     - placement
     - +160.5
     - 0
     - +13.2
     - 
     - 
     - 8,029
   * - :doc:`r03_first_clock_tree`
     - eb6b58b+
     - clock tree, repair stopped
     - +74.5
     - 0
     - -61.6
     - 
     - 
     - 
   * - :doc:`r03_first_clock_tree`
     - eb6b58b+
     - clock tree
     - +95.6
     - 0
     - +15.0
     - 
     - 
     - 8,514
   * - :doc:`r04_macro_stack_gap`
     - eb6b58b+
     - detailed route
     - +99.7
     - 0
     - +15.1
     - 0
     - 8
     - 
   * - :doc:`r04_macro_stack_gap`
     - eb6b58b+
     - detailed route
     - +77.9
     - 0
     - +15.0
     - 0
     - 0
     - 8,656
   * - :doc:`r05_extracted_clock_tree`
     - eb6b58b+
     - final
     - +84.0
     - 0
     - +12.9
     - 0
     - 0
     - 8,656
   * - :doc:`r05_extracted_clock_tree`
     - eb6b58b+
     - final
     - +99.4
     - 0
     - -72.5
     - 0
     - 0
     - 8,619
   * - :doc:`r06_shift_hold`
     - eb6b58b+
     - final
     - +53.1
     - 0
     - +14.6
     - 0
     - 0
     - 8,760
   * - :doc:`r07_port_buffers`
     - eb6b58b+
     - sign-off
     - +61.7
     - 0
     - +14.4
     - 0
     - 0
     - 8,760
   * - :doc:`r07_port_buffers`
     - 56882ef+
     - sign-off
     - +70.7
     - 0
     - +13.0
     - 0
     - 0
     - 8,733
   * - :doc:`r08_clock_muxes_at_ports`
     - 77a21ea+
     - final
     - +29.3
     - 0
     - +10.9
     - 0
     - 0
     - 8,776
   * - :doc:`r08_clock_muxes_at_ports`
     - 77a21ea+
     - sign-off
     - +35.9
     - 0
     - +12.1
     - 0
     - 0
     - 8,776
   * - :doc:`r09_first_whole_signoff`
     - 77a21ea+
     - sign-off
     - +35.9
     - 0
     - +12.1
     - 0
     - 0
     - 8,776
   * - :doc:`ir-01`
     - 77a21ea+
     - drop analysis
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`ir-02`
     - 9b2eb37
     - final
     - +31.8
     - 0
     - +11.8
     - 0
     - 0
     - 8,780
   * - :doc:`r10_whole_signoff_pass`
     - 9b2eb37
     - sign-off
     - +38.8
     - 0
     - +12.9
     - 0
     - 0
     - 8,780
   * - :doc:`r11_shift_data_hold`
     - 47d70cb
     - final
     - +74.0
     - 0
     - +13.7
     - 
     - 
     - 8,635
   * - :doc:`r12_clock_tree_cells`
     - 0976418
     - final
     - +39.8
     - 0
     - +13.5
     - 0
     - 0
     - 8,709
   * - :doc:`r13_timing_signoff`
     - f1a8e49
     - sign-off
     - +53.0
     - 0
     - +13.2
     - 0
     - 0
     - 8,709
   * - :doc:`r14_whole_signoff`
     - 35dc303
     - sign-off
     - +53.0
     - 0
     - +13.2
     - 0
     - 0
     - 8,709
   * - :doc:`r15_wait_states_after_hresetn`
     - 99fa8f0
     - sign-off
     - +12.2
     - 0
     - +12.4
     - 0
     - 0
     - 8,901
   * - :doc:`r16_changed_rtl_layout`
     - 3e775b3
     - final
     - +51.0
     - 0
     - +12.5
     - 0
     - 0
     - 10,800
   * - :doc:`r17_test_net_slew`
     - 7c79132
     - sign-off
     - +69.3
     - 0
     - +12.3
     - 0
     - 0
     - 10,800
   * - :doc:`r18_clock_insertion_after_write_tracker`
     - 0a43ba0
     - final
     - +78.2
     - 0
     - +13.1
     - 0
     - 0
     - 10,690
   * - :doc:`r19_closing_signoff`
     - 3c5f9a9
     - sign-off
     - +107.9
     - 0
     - +12.3
     - 0
     - 0
     - 10,690
   * - :doc:`r20_release_1_0`
     - c2abd1a
     - sign-off, release
     - +107.9
     - 0
     - +12.3
     - 0
     - 0
     - 10,690
   * - :doc:`r21_short_reset_bench_on_release_1_0`
     - d87c246
     - bench only, fails
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r22_first_eco`
     - 0a1debb
     - ECO, sign-off groups, fails
     - +107.9
     - 0
     - +12.3
     - 0
     - 0
     - 10,691
   * - :doc:`r23_eco_after_review`
     - dfcf6da
     - ECO, sign-off
     - +107.9
     - 0
     - +12.3
     - 0
     - 0
     - 10,691
   * - :doc:`r24_release_1_1`
     - b513d9f
     - sign-off of both layouts, release
     - +107.9
     - 0
     - +12.3
     - 0
     - 0
     - 10,691
   * - :doc:`r25_first_look_ddr5_8000`
     - fd17702+
     - placement at DDR5-8000
     - +51.5
     - 0
     - +13.4
     - 
     - 
     - 10,029
   * - :doc:`r26_closing_signoff_both_grades` (trial before it)
     - fd17702+
     - sign-off of rre_8000, fails
     - +55.7
     - 0
     - +12.7
     - 0
     - 0
     - 10,658
   * - :doc:`r26_closing_signoff_both_grades`
     - 0355052
     - sign-off at both grades
     - +42.7
     - 0
     - +13.2
     - 0
     - 0
     - 10,607
   * - :doc:`r27_rebuild_release_1_1`
     - b513d9f
     - rebuild of release 1.1
     - 
     - 
     - 
     - 
     - 
     - 10,691
   * - :doc:`r28_release_2_0`
     - 79f4b16
     - sign-off at both grades, release
     - +42.7
     - 0
     - +13.2
     - 0
     - 0
     - 10,607
   * - :doc:`r29_first_look_spares`
     - 35bfe09+
     - placement with the spare cells
     - +51.0
     - 0
     - +13.4
     - 
     - 
     - 10,034
   * - :doc:`r30_closing_signoff_spares`
     - aa8bc1d
     - sign-off at both grades
     - +47.5
     - 0
     - +11.7
     - 0
     - 0
     - 10,695
   * - :doc:`r31_release_2_1` (first attempt in it)
     - 3d07a7c
     - sign-off at both grades, release
     - +47.5
     - 0
     - +11.7
     - 0
     - 0
     - 10,695
   * - :doc:`r32_rebuild_release_2_0`
     - 79f4b16
     - rebuild of release 2.0, sign-off at both grades
     - +42.7
     - 0
     - +13.2
     - 0
     - 0
     - 10,607
   * - :doc:`r33_bench_grade_8000_on_release_2_1`
     - 5fa5707
     - bench test grade_8000 on release 2.1's RTL, fails as it must
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r34_first_eco`
     - 8c45c3a+
     - metal-only change on release 2.1, partial sign-offs
     - +47.5
     - 0
     - +11.7
     - 0
     - 0
     - 10,695
   * - :doc:`r35_closing_signoff_eco`
     - f8d71df+
     - sign-off of the change at both grades
     - +47.5
     - 0
     - +11.7
     - 0
     - 0
     - 10,695
   * - :doc:`r36_release_2_2`
     - 745f39c
     - sign-off of releases 2.1 and 2.2 at both grades, release
     - +47.5
     - 0
     - +11.7
     - 0
     - 0
     - 10,695
   * - :doc:`r37_baseline`
     - 1509c8a
     - sign-off of release 3.0's sources at both grades, baseline
     - +52.7
     - 0
     - +12.7
     - 0
     - 0
     - 10,607
   * - :doc:`r38_clean_clone`
     - 42b1b9e
     - sign-off of release 3.0's sources from a fresh clone
     - +52.7
     - 0
     - +12.7
     - 0
     - 0
     - 10,607
   * - :doc:`r39_change_steps_release_2_2`
     - 42b1b9e
     - the change's steps with release 2.2's inputs on release 2.1, final stage's report
     - +36.2
     - 0
     - +12.5
     - 
     - 0
     - 10,695
   * - :doc:`r40_bench_event_control`
     - 438015a
     - sign-off from a fresh clone with the bench's shared event control
     - +52.7
     - 0
     - +12.7
     - 0
     - 0
     - 10,607
   * - :doc:`r41_first_look_gates`
     - 79668a5+
     - power and drop at DDR5-8000 on the first layout with the clock gates, flow's final stage
     - +39.2
     - 0
     - +11.5
     - 0
     - 
     - 
   * - :doc:`r42_closing_signoff_gates`
     - 775a933
     - sign-off of release 3.0 at both grades, spare check failed
     - +62.1
     - 0
     - +9.1
     - 0
     - 0
     - 10,728
   * - :doc:`r43_release_refused`
     - 0ff164b
     - release run with the record, refused by the sign-off before any check
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r44_record_before_place_retie`
     - 98b0f51
     - sign-off with the record at both grades; CI's spare check failed on the placed design
     - +62.5
     - 0
     - +9.2
     - 0
     - 0
     - 10,728
   * - :doc:`r45_record`
     - 82bc4c2
     - sign-off with the record at both grades, the figures of release 3.0's layout
     - +48.5
     - 0
     - +10.7
     - 0
     - 0
     - 10,760
   * - :doc:`r46_release_3_0`
     - 81f8775
     - sign-off of release 3.0 at both grades from a fresh clone, release
     - +48.5
     - 0
     - +10.7
     - 0
     - 0
     - 10,760
   * - :doc:`r47_recovery_mends`
     - 7ead0cd
     - new layout of the recovery mends, sign-off with the record at both grades
     - +53.1
     - 0
     - +10.9
     - 0
     - 0
     - 10,939
   * - :doc:`r48_refresh_wait`
     - 46211a3
     - new layout of the wait for tRFC at the resume, sign-off with the record at both grades
     - +55.5
     - 0
     - +10.8
     - 0
     - 0
     - 10,957
   * - :doc:`r49_absorbed_wait`
     - 611a89d
     - new layout of the alerts absorbed while the precharge-all waits, sign-off with the record at both grades
     - +45.9
     - 0
     - +12.6
     - 0
     - 0
     - 10,947

The second row of r05_extracted_clock_tree has the hold of mode shift, which that run did not repair; its hold in mode func was +10.0 ps. The router's figures of r11_shift_data_hold were not kept. The scratch session of r39 logged no overflow figure, so its cell is empty. r41 ran only the power and drop groups of the sign-off, so its slack figures are the flow's final stage's and its DRC and area cells are empty. r43 stopped before any check, so its cells are empty.
