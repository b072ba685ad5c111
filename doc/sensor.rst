Thermal sensor
==============

The thermal sensor is a black box of 16 x 12 um supplied by the analog team and instantiated in ``mtt_top`` as ``u_sensor`` of cell ``thermal_sensor``.
It converts once per rising edge of its clock pin while ``enable`` is high and ``rst_n`` is released, and it draws 1.5 mA.
The register view of the sensor (``THERM_TEMP``, ``THERM_CONTROL`` and ``therm_alarm``) is defined in the Twite-MTT interface, section Thermal sensor.

Views
-----

The project writes the sensor's views itself from the figures above, so every figure in them is an estimate until the analog team's own views replace them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``views/thermal_sensor/thermal_sensor.lef``
     - Abstract: ``CLASS BLOCK``, 16.000 x 12.000 um, signal pins on M4, supply straps on M5, obstructions on M1 to M5
   * - ``views/thermal_sensor/thermal_sensor_slow.lib``
     - Timing model at SS, 0.63 V, 100 C (``PVT_0P63V_100C``)
   * - ``views/thermal_sensor/thermal_sensor_typical.lib``
     - Timing model at TT, 0.70 V, 25 C (``PVT_0P7V_25C``)
   * - ``views/thermal_sensor/thermal_sensor_fast.lib``
     - Timing model at FF, 0.77 V, 0 C (``PVT_0P77V_0C``)
   * - ``rtl/thermal_sensor.sv``
     - Black-box stub for synthesis
   * - ``tb/models/thermal_sensor_model.sv``
     - Behavioural model for the testbench, reading its temperature code from ``thermal_env::temperature``

The three Liberty files carry the same timing figures, because only one set is known.

Pins
----

Every signal pin is a minimum-width M4 shape (0.144 x 0.024 um) on the topmost M4 track of the block, centred at y = 11.964 um.
Their x centres lie on M5 tracks, 0.768 um apart, from 0.732 um at ``threshold[0]`` to 15.324 um at ``temperature[7]``.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Direction
     - x centres (um)
   * - ``threshold[0]`` to ``threshold[7]``
     - in
     - 0.732 to 6.108
   * - ``enable``, ``rst_n``, ``clk``
     - in
     - 6.876, 7.644, 8.412
   * - ``alarm``
     - out
     - 9.180
   * - ``temperature[0]`` to ``temperature[7]``
     - out
     - 9.948 to 15.324
   * - ``VDD``
     - supply
     - M5 straps 1.728 to 2.232 and 9.744 to 10.248, y 0.3 to 11.4
   * - ``VSS``
     - ground
     - M5 straps 5.712 to 6.216 and 13.728 to 14.232, y 0.3 to 11.4

The obstructions cover the whole block on M1 and M2 and stop short of the pin row on M3, M4 and M5, so a pin can be reached from the north by a V3 or V4 via.
On M5 they also leave 0.072 um clear beside each strap.

Placement and keep-out
----------------------

The sensor is placed in the top's spine with its centre 40% of the die width from the west edge, where the thermal team placed it.
It is placed in orientation R0, so its pins face north, and its origin lies on a multiple of 0.048 um in both axes, which puts the pins on the platform's M4 and M5 tracks.
Its vertical position within the spine is set by the floorplan, which must keep the keep-out clear of the slice pin groups and their stations.
The sensor interface registers (``u_sensor_if``) are placed just north of the keep-out, in front of the pin row.

No standard cell may lie within 4 um of the block, so the placement keep-out is 24 x 20 um.
A routing blockage on M1 to M5 covers the block and its halo.
The only wires allowed there are the sensor's own 20 signal nets, which enter from the north on M5 and drop onto their pins, and the supply vias onto its straps.
Wires of other nets pass over the sensor on M6 and M7.

Supply
------

The sensor draws 1.5 mA from ``VDD``, which is 0.95 mW at the slow corner and 1.16 mW at the fast corner, and the Liberty files carry it as leakage power.
Its two ``VDD`` and two ``VSS`` straps are joined to the M8 and M9 mesh by via stacks through M6 and M7, placed by the top's power-grid script.
The static drop at the sensor's supply pins must stay within 1% of the supply (6.3 mV at 0.63 V).
The project's own check measures it at the four straps on the routed top.

Clocking and reset
------------------

The sensor runs on ``sensor_clk``, which is ``clk`` divided by 8 (125 MHz).
A free-running 3-bit counter on ``clk`` enables a clock gate once every eight cycles, and the gate output drives the sensor's ``clk`` pin.
The counter is cleared in the cycle in which the core reset is released and runs on through a reset, so the sensor domain keeps its clock while in reset.
The interface registers are clocked by ``sensor_clk`` through a test clock mux, and ``therm_clk`` forwards the gate output to the south edge through buffers only.

With ``test_mode`` at 1 the gate is held off, so the sensor's clock pin and ``therm_clk`` stop, and the interface registers are clocked by ``clk`` for scan.
This keeps the 200 MHz shift clock away from the sensor, which is rated for 125 MHz.

The sensor domain takes its reset from a reset synchronizer on ``sensor_clk``, which asserts at once and releases after two of its edges.
It follows the core reset held 16 ``clk`` cycles past its release, so the sensor domain sees at least two of its own edges in reset.
It drives the sensor's ``rst_n`` pin and resets the interface registers, and ``therm_alarm`` is held low while it is asserted.

The sensor's ``temperature`` and ``alarm`` outputs are defined only after a rising edge of its clock at which it converted or was held in reset.

Interface timing
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup of ``rst_n``, ``enable``, ``threshold`` to rising ``clk``
     - 150 ps
     - Stated figure
   * - Hold of the same inputs
     - 10 ps
     - Project estimate
   * - ``clk`` to ``temperature`` and ``alarm``
     - 300 ps
     - Stated figure
   * - Output transition
     - 20 ps
     - Project estimate
   * - Input capacitance
     - 1 fF
     - Project estimate

The sensor's inputs are driven by interface registers on the same ``sensor_clk`` edge, and its outputs are captured by interface registers at the next edge, so each path has the 8 ns period less the figures above.
The tighter check is hold at the sensor's inputs, because the registers that drive them and the sensor's clock pin share one edge.
The interface clock mux delays the registers' clock behind the sensor's pin, which adds to that hold margin and takes the same amount from the capture path.
