Runs
====

Every run that decided something, newest last.
Slack figures are at the slow corner with scan flops, clock gates, 5% OCV and 26 ps setup uncertainty, on ideal clocks before the clock tree.
Hold is at the fast corner on ideal clocks.
Area is the cell area with taps and without macros or fill.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 9 9 10 8 10 7

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - part-place-1
     - jmx_part
     - detailed placement
     - -47.1
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - Partition placement
   * - part-place-2
     - jmx_part
     - detailed placement
     - +33.2
     - 0
     - -7.4
     - 0 (trial route)
     - not run
     - 2,468
     - Partition placement
   * - top-place-1
     - jmx_top
     - detailed placement
     - -630.8
     - -423,559
     - not run
     - not run
     - not run
     - not kept
     - Top placement
   * - top-place-2
     - jmx_top
     - detailed placement
     - -880.8
     - -860,644
     - +0.29
     - not run
     - not run
     - 10,500
     - Top placement
   * - hub-estimate-1
     - jmx_hub alone
     - global placement, repair
     - -132
     - -7,200
     - not run
     - not run
     - not run
     - not kept
     - Top placement
   * - hub-estimate-2
     - jmx_hub alone
     - global placement, repair
     - +0.25
     - 0
     - not run
     - not run
     - not run
     - not kept
     - Top placement
   * - top-place-3
     - jmx_top
     - detailed placement, no repair
     - -972.1
     - -479,659
     - +0.27
     - not run
     - not run
     - 12,217
     - Top placement
   * - hub-estimate-3
     - jmx_hub alone
     - synthesis, no wires
     - +70.4
     - 0
     - not run
     - not run
     - not run
     - not kept
     - Top placement
   * - reset-trial-0
     - divider, reset copies and AXI slave
     - synthesis, no wires
     - -170.0
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - AXI reset timing
   * - reset-trial-1
     - divider, reset copies and AXI slave
     - synthesis, no wires
     - +179.2
     - 0
     - not run
     - not run
     - not run
     - not kept
     - AXI reset timing
   * - hub-estimate-4
     - jmx_hub alone
     - synthesis, no wires
     - +193.8
     - 0
     - not run
     - not run
     - not run
     - 4,225
     - Top placement
   * - coverage-1
     - jmx_top
     - bench coverage, 100% lines, 99.4% branches
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - mutants-4
     - jmx_top
     - mutants, 28 of 30 and 17 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Testbench and mutants
   * - top-scan-1
     - jmx_top
     - detailed placement, scan stitched
     - -312.3
     - -45,974
     - +0.2
     - not run
     - not run
     - not kept
     - Top scan chains
