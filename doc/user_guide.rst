Building and checking
=====================

You build and check ``rre`` with make from the root of the repository. Every product goes to ``build/``, and each stage of the layout flow keeps its outputs while the content of its inputs is unchanged, so a second ``make final`` after an edit of the documents does nothing. The tools that each step uses are listed in ``tools/README.rst``. The machine needs the sign-off command ``signoff``, the ASAP7 platform of OpenROAD-flow-scripts under ``$FLOW_HOME``, OpenROAD and KLayout for pictures, Verilator and git.

Common variables
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Variable
     - Meaning
   * - ``THREADS``
     - Threads of every tool, default 8. Runs repeat exactly only at a fixed count.
   * - ``RRE_GRADE``
     - Speed grade that the flow closes and the own checks time, 6800 or 8000 (default, the stricter one)
   * - ``SIGNOFF_FLAGS``
     - Flags of the sign-off command in ``make signoff``, for example ``--record`` or ``--release``
   * - ``RUN``
     - Name of the run that a hand-off folder's manifest records
   * - ``BENCH_BUILD``, ``BENCH_JSON``
     - Folder and design description of a testbench run
   * - ``LAYOUT_STAGE``
     - Stage whose DEF the spare and strap checks read, ``final`` (default) or ``place``

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``make ci``
     - The test command of every landing: the sign-off command's lock, design, bench, mutant and coverage checks of ``rre`` and the lock and design checks of ``rre_8000``, the bench on its bad inputs, synthesis, floorplan and placement with the equivalence check, the early sign-off checks and the floorplan check, and the spare, spare-table and strap checks on the placed design, each with its bad inputs
   * - ``make bench``, ``make bench-verilator``
     - Every entry of the testbench in the four-state and the two-state simulator (*Verification*, section Running)
   * - ``make bench-selftest``
     - The testbench on each bad input of ``tests/cases``, where the named run must fail with the case's lines
   * - ``make model``
     - The protocol models (*Protocol models*), outside CI
   * - ``make own-checks-selftest``, ``make breakdown-selftest``
     - The bad inputs of the own checks and of the power and drop scripts

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``final``
     - The stages of the flow, each after the ones before it. ``final`` writes the database, DEF, netlist, parasitics and GDS.
   * - ``make views``
     - The SDC of each mode at each grade, the timing models and the abstract, in ``build/rre/handoff``
   * - ``make equiv``, ``make equiv-final``
     - Equivalence of the placed and the routed netlist with the RTL
   * - ``make early``, ``make flow-ci``, ``make check-floorplan``
     - The sign-off command's early checks on the placed design, the flow through placement with its checks, and the floorplan and scan check, which holds the large clock drivers to their via stacks too; ``make check-floorplan-selftest`` runs it on its bad inputs
   * - ``make estimate-drop``
     - Power of each cell and the static drop of each rail before routing, on a placed stage (``ESTIMATE_STAGE``, default ``cts``) with the pin activity of the last DDR5-8000 sign-off (``ESTIMATE_ACTIVITY``), in the sign-off's formats, with the peaks, tile maps and breakdown in ``build/rre/estimate_STAGE``
   * - ``make footprint``, ``make pin-table``
     - Release 1.0's floorplan, built from its commit, which the frozen check compares with, and the pin table taken from it
   * - ``make power-sources``
     - The drop analysis's feed points at the bump sites, an include of the sign-off configuration

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``make signoff``
     - Builds the layout, the views and the footprint, runs the whole sign-off of ``rre`` (DDR5-6800) and ``rre_8000`` (DDR5-8000), the own checks at DDR5-8000 and those whose figures depend on the grade again at DDR5-6800, and the bad inputs of the mask comparison and of the spare check with a bit table. All parts always run, and the target fails when one fails.
   * - ``make own-checks``, ``make own-checks-6800``
     - The own checks: hold share, SLVT share, clock tree, TT hold, scan shift, reset to known values, spare cells, revision straps, the placement of the large clock drivers and hold at FF on the macros' input pins (*Implementation plan*, sections Targets and Release 3.0, the second base)
   * - ``make check-NAME``
     - One own check, for example ``check-clock-tree`` or ``check-revision-strap``, and ``check-NAME-selftest`` its bad inputs
   * - ``make report-paths``, ``make report-tt-hold``, ``make report-clock-path``, ``make report-macro-hold``
     - The worst setup and hold path of each class of paths in both modes, hold at TT, the latest dfi_clk clock path stage by stage, and hold at FF on each macro input pin by kind
   * - ``make power-breakdown``, ``make drop-peaks``
     - Power by cell class and by unit, and the drop peaks of each rail with a tile map, from the last sign-off of each grade (``BREAKDOWN_DIR``, default ``build/breakdown``)

Hand-off and pictures
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``make handoff RUN=NAME``
     - Adds the hand-off reports, the spare-cell report, the read-back of the timing models and the manifest to ``build/rre/handoff``
   * - ``make picture``, ``make spare-picture``
     - The layout picture of the README and the picture of the spare islands
   * - ``make drop-maps``
     - Drop maps of both rails from the last sign-off of ``rre_8000``

Metal-only changes
------------------

The targets ``eco``, ``eco-src``, ``eco-bench``, ``eco-bench-verilator``, ``eco-table``, ``eco-table-check``, ``eco-layout``, ``eco-synth``, ``eco-own-checks``, ``eco-signoff``, ``eco-handoff`` and ``eco-picture`` make a metal-only change on a base layout, and ``make check-masks`` compares its masks with the base's. Each needs the base, the patch and the bit table, and stops with a list of what is missing. The *Implementation plan*, section Making a metal-only change, gives the variables and the order.
