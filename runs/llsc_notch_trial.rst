L-shaped die trial
==================

The installed OpenROAD's ``initialize_floorplan`` takes a polygon for the die and core, so the
top's floorplan was tried with the L (the rectangle less the notch) in place of the rectangle
with the notch blocked by hand. The trial ran copies of the floorplan, grid and placement scripts
of commit 157b65a, two threads, through global route, with the script unchanged as a baseline.
The third top build had started with the rectangle before the trial ended, so it keeps the
rectangle.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan
     - takes the L: ``IFP-0005 Added 6 die polygon vertices``, ``IFP-0106 Initializing floorplan
       in polygon mode``. The tool adds its own hard blockage over the notch and obstructions on
       all 30 layers, cut, implant and well layers included. The core area it reports
       (168,460 um², IFP-0102) is the rectangle's.
   * - rows and taps
     - rows stop at the notch, but the strip's top row, whose upper rail lies on the notch edge,
       is kept (the script trims it by hand today)
   * - grid
     - the same shapes as the baseline, except that this top row loses its VDD rail; the bumps
       follow the script's own notch test
   * - placement
     - no error, but 49 reprice output buffers land in that top row without a VDD rail, and the
       early sign-off's placement item does not flag them
   * - global route
     - 0 overflow; ``pin_access`` warns ``DRT-0282 Skipping blockage. Cannot find layer LVTN``
       (and eight more layers) for the tool's own obstructions
   * - DEF, GDS
     - ``DIEAREA`` and the GDS outline are the six-point L; the cells of that top row reach 5 to
       22 nm into the notch on M1, V0 and the implant layers
   * - pins
     - ``place_pin -force_to_die_boundary`` at the notch's south edge puts the pin at the bounding
       box's top instead (``PPL-0070``), so the reprice pins stay drawn by hand
   * - abstract LEF
     - ``SIZE 479.904 BY 354.78`` with one obstruction over the whole rectangle on every layer, so
       the notch still reads as occupied
   * - not run
     - clock tree, repair at global route, detailed route, DRC, LVS, the whole sign-off run

So the L works up to global route once the strip's top row is trimmed as before, and it drops
the hand-made notch blockage. The hand-off LEF must still show the notch by its obstructions.
The L is kept for the next top floorplan change, with the row trim, and judged there through
detailed route and sign-off. Utilization and core area figures that OpenROAD reports then count
the notch and read about a third low against the L's own core of about 126,330 um².
