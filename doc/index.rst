Igloo-TBM
=========

Igloo-TBM is the tile-buffer bank mapper of a tile-based mobile GPU. It takes
2x2 quads from four shader cores, keeps four 16x16 tiles at 4x MSAA in four
slices, and loads and stores them over AXI4. It is built in ASAP7 as a top
level that holds four copies of one hardened slice.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - Igloo-TBM specification
     - the plan: structure, slice pipeline, clocks and modes, floorplan,
       power grid, scan, memories, and the main sizes and margins derived
   * - Igloo-TBM interface
     - every port and register of both levels, the encodings, ordering and
       reset behaviour, written to verify from
   * - Model checking
     - the Murphi models of ordering and of the slice pipeline, what they
       check and what they leave out
   * - Verification
     - the testbench's runs, its figures, mutants and coverage, and what has
       not run
   * - Design review
     - the failing cases found in the reviews of the plan, their fixes and
       the runs that cover them
   * - Gate-level simulation
     - the 12-chain shift simulation and the four-state reset simulation,
       what they show and what they leave out
   * - Own checks
     - the project's checks beside sign-off: flat timing of the chip, shift
       windows, port registers, cell shares and scan chains
   * - Top-level back end
     - the top's clock tree, control-signal trees and routing set-up
   * - Integration notes
     - what chip integration must provide: clocks, resets, the L2 and ring
       resets, test strobes, pins and power, and the state of the views
