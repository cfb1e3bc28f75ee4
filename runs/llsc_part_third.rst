Third partition layout: SRAM pin vias and input slew
====================================================

The partition was rebuilt from its floorplan for two causes found at the top.

The deck flags a vertical M4 width that is an even multiple of the minimum (M4.W.3). The top's
first deck run found 10,347 such markers inside the partitions, on pdngen's vias onto the SRAMs'
M4 supply pins::

    rule/M4.W.3: 10347 of 'M4 vertical width may not be an even integer multiple of its minimum
    width' at (129.54, 182.81) in llsc, ...

Each via pad filled the whole 96 nm height of the pin (``via4_5_216_96_2_1_250_58``); the
partition's own sign-off had not seen them, since its deck runs on 41 of 204 windows. The floorplan
now swaps each of the 9,210 vias for one cut row under a 72 nm pad on the pin's lower edge
(``trim_macro_pin_vias``). The top's index macros get the same step; their vias were already
single cuts.

The second cause is the top's slew at the partition inputs (see the specification's Partition
input slew). The flow builds the partition for a small inverter at every data input, which gives
28.26 ps at SS at the pin, and the views carry that slew as each input's limit. They also measure
the mean insertion delay, 323.7 ps at SS, which the top's clock feed now balances against.

A whole run on the new layout (``build/signoff/llsc_part_third``) passed 27 checks and failed one,
``sdc``, because the constraints then drove the inputs from the INVx1 for sign-off too::

    driver/func cfg_data[0], cfg_data[1], cfg_data[2] and 58 more: driven by INVx1_ASAP7_75t_L,
    and the specification has BUFx4_ASAP7_75t_L

The constraints now use the INVx1 in the flow alone and the BUFx4 in every sign-off mode (commit
740e459), and the second whole run on the same layout (``build/signoff/llsc_part_final``, 4 cores,
about 45 minutes beside the top's routing) passed every check and recorded its figures::

    SIGNOFF PASS llsc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold fell from +13.3 to +10.1 ps there, since the BUFx4 gives the inputs a faster slew than the
inverter that the flow built for.

.. list-table::
   :header-rows: 1

   * - figure
     - second layout (``llsc_part_signoff_rebuilt``)
     - third layout, second whole run
   * - setup, hold (worst mode and corner)
     - +12.6 ps, +15.3 ps
     - +11.3 ps, +10.1 ps (+13.3 ps in the first run)
   * - clock skew, latency at SS
     - 35.1 ps, 300 ps
     - 39.7 ps, 319 ps
   * - port skew
     - 8.4 ps
     - 13.4 ps
   * - IR drop
     - 0.25%
     - 0.26%
   * - utilization, placed cells
     - 51.1%, 37,383
     - 50.8%, 37,330
   * - DRC beyond stock, router markers, LVS
     - 0, 0, 7 of 7
     - 0, 0, 7 of 7
   * - coverage, mutants
     - 99.6 / 99.5%, 90 / 90%
     - 99.57 / 99.48%, 90 / 90%

The layout's stages up to detailed route ran with an input transition of 30 ps in place of the
INVx1, which gives about the same slew; the ECO and final stages ran with the INVx1. An unwanted
rerun of the flow's first stages, started by a changed constraint file and stopped at detailed
route, left newer databases of those stages in the build folder; the routed, ECO and final
databases of this layout were kept. The deck still samples windows, so M4.W.3 is only known to be
gone from the windows that it ran on.
