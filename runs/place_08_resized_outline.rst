Placement 8: the resized outline with port buffers
==================================================

After RTL freeze the flow places the 82,600-cell netlist on the resized
outline (core 246.186 by 320.22 um) and puts a buffer on every port, with the
bus pins' buffers pulled into the bus bands. We placed it twice from the same
netlist, on 8 threads: once with the committed placement script (commit
a746c4c), and once with a setup repair added after ``repair_design`` at
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed script
     - With setup repair at placement
   * - WNS at SS, placement
     - -167.5 ps
     - -65.3 ps
   * - TNS at SS, placement
     - -855 ps
     - -123 ps
   * - WNS at SS, global route
     - -64.6 ps
     - +7.5 ps
   * - supply drop, VDD and VSS
     - 1.90% (VDD)
     - 1.68%, 1.82%

Every path past -49 ps at placement is a bus output: the second bus stage
register, its inverter (each stage register drives its bit through an inverter
because the scan flops give only QN) and the port buffer, at the two ends of
the die.

.. code-block:: text

   -65.3  u_bus_pipe.stage2_data[511]  ->  bus_out_data[511]
          QN 16.4 fF, inverter 30.5 fF (400 ps slew), port buffer 21.7 fF
   -58.2  u_bus_pipe.stage2_data[1]    ->  bus_out_data[1]

The inverter and the port buffer of an end bit stand tens of microns from the
pin. The clock tree and routing stages repair these paths: route 3, on the
committed script, ends at +22.5 ps of setup slack at SS in sign-off. The
placed WNS aim of -49 ps is therefore still missed at the placement stage on
the resized outline, by the bus end bits. The setup repair at placement is not
committed, because the whole sign-off run was already judging the layout of
the committed script.

A third try walked back from each bus output pin to its band register and
put the inverter and the port buffer at the register, in its band (1,026
cells moved). Alone, that left the worst path at placement on child 0's
partial bank into network level 1 (-80.7 ps). With the setup repair at
placement as well, placement read +35.7 ps (TNS 0) and global route +39.5 ps.
The clock tree stage of that try then stopped: hold repair at the tree reached
its buffer cap (RSZ-0060) with -113.8 ps left at
``u_bus_pipe.stage1_data[417]``, after adding 50,913 hold buffers. Neither
change is committed. Together they meet the placed aim, and they need a hold
plan for the bus band and the scan links before the tree stage can take them.
