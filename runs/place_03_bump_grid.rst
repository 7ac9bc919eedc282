Placement 3: supply drop fed at the bumps
=========================================

The drop was first analysed at placement with the slow corner's cell power, the default
activity and each bank at 5 mW (151 mW in all at 0.63 V), fed at bumps on a 50 um grid for each
rail. Each bump is a 16 um pad on the M9 straps of its rail. With M8 and M9 straps every 10 um,
one strap of a rail lay under each pad. Once M8 and M9 took the 0.401 ohm a square that sign-off's
drop check reads for them, the drop came to the limit on VSS.

The straps now repeat every 50/9 um. A bump grid of 50 um still lands on straps of its own rail,
with the other rail's bumps offset by 25 um, and three straps of the rail lie under each pad. The
points along all three go to the sign-off configuration's sources (810 points for 54 bumps).

.. list-table::
   :header-rows: 1

   * - Figure
     - 10 um straps
     - 50/9 um straps
   * - VDD worst drop
     - 16.2 mV, 2.57%
     - 11.8 mV, 1.87%
   * - VSS worst drop
     - 18.9 mV, 3.00%
     - 14.4 mV, 2.28%

The first VDD bump column is at x = 24.384 um and row at y = 25 um, and the VSS bumps at
x = 49.384 um, y = 50 um, each then every 50 um. This is an estimate: sign-off's drop check runs
at the typical corner with the workload's activity, on the routed layout.
