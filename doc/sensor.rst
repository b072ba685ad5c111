Thermal sensor
==============

The thermal sensor is the analog team's black box of 16 x 12 um, instantiated in ``mtt_top`` as ``u_sensor`` of cell ``thermal_sensor``.
Its 20 signal pins are M4 shapes along its north edge, its supply pins are two ``VDD`` and two ``VSS`` straps on M5, and it draws 1.5 mA.
Its views, pins and timing figures are given in the Twite-MTT integration notes, section Thermal sensor views.

Placement
---------

The sensor stands in the spine with its centre 40% of the die width from the west edge, where the thermal team placed it, and level with the centre of the descriptor bank row.
``flow/mtt_top/floorplan.tcl`` places it in orientation R0, so its pins face north, with its origin snapped down to the site grid (0.054 um) and the row grid (0.270 um).
On the frozen outline of 686.34 x 343.98 um, which ``flow/mtt_top/sizes.tcl`` derives from the slice abstract, this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - Centre wanted (40% of the width, bank row centre)
     - 274.536
     - 154.848
   * - Origin, R0
     - 266.490
     - 148.770
   * - Block
     - 266.490 to 282.490
     - 148.770 to 160.770
   * - Keep-out, the block and its 4 um halo
     - 262.490 to 286.490
     - 144.770 to 164.770

The descriptor bank row ends 8 um west of the keep-out.

Keep-out
--------

No cell may lie within 4 um of the sensor, so a placement blockage covers the keep-out (24 x 20 um).
A routing blockage on M1 to M5 covers it, closed on M1 to M3 and open on M4 and M5 only over each signal and clock pin, on M5 up to 0.35 um above the pin row, so each of the sensor's nets comes down from M6 through two vias onto its M4 pin.
The sensor's own abstract obstructs M1 and M2 over the whole block, M3 and M4 up to the pin row, and M5 beside its straps up to y 11.4 um, so the pins are reached from above.
Other nets cross the sensor on M6 and M7.

On the routed top of the fourth build (1a34c5d, ``make -f flow/Makefile top-targets`` on the final database) no shape of another net lies on M1 to M5 within the keep-out, over 57,625 routed nets.
On the third pass, whose M5 openings ran up to the keep-out's north edge, 15 other nets had changed M6 tracks by M5 jogs inside them (47 shapes); the openings were shortened for that reason.

Supply
------

``flow/mtt_top/pdn.tcl`` gives the sensor a grid of its own, with M6 straps 0.288 um wide on a 2.7 um pitch and vias down onto its four M5 straps and up onto the M7 straps of the top's mesh.
From M7 the supply runs through the M8 and M9 mesh (1.6 um straps on a 10.8 um pitch) to the bumps, and in the bump plan of the integration notes the nearest ``VDD`` bump lies about 20 um north of the sensor's centre and the nearest ``VSS`` bumps about 25 um west and east of it.

Sign-off's IR analysis takes the sensor's 1.5 mA as 1.05 mW at the typical corner's 0.70 V, and the static drop at its supply pins must stay within 1% of the supply.

.. list-table:: Drop at the sensor's supply pins, fourth build (1a34c5d), estimate
   :header-rows: 1

   * - Net
     - Drop
     - Share of 0.700 V
     - Limit
   * - ``VDD``
     - 2.44 mV
     - 0.35%
     - 1%
   * - ``VSS``
     - 2.31 mV
     - 0.33%
     - 1%

The figures are sign-off's static IR results at ``u_sensor`` on the routed top (``build/signoff/mtt_top``), read by ``make -f flow/Makefile top-targets``, and rest on power from the SRAMs' typical-only views.
Both meet the limit; the third pass read 2.45 and 2.32 mV, and the first full pass 0.69% and 1.02% on the older grid.
