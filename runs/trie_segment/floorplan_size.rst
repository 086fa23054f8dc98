Floorplan size
==============

The floorplan script sizes the core as the cell and memory area over 53%, about 2:1. With
682 um2 of cells that is 13,211 um2, or 162.5 x 81.3 um. The nine memories stand side by side
along the north edge, 150.5 um together, and every MY memory faces a pin channel on its east
side, which makes five channels. At 162.5 um each channel would be 2.4 um wide.

The channels were given a floor of 3.0 um (``PIN_CHANNEL_MIN``), and the script widens the core
to the memory row when the row does not fit. The core then came out at 165.9 x 79.9 um, later
grown to 165.9 x 81.0 um (see `Memory edge <memory_edge.rst>`_), and each channel is 3.08 um
wide. With a halo of 1 um on each memory, about 1 um of rows remains in each channel under a
soft blockage, so repair can still place buffers there. From the floorplan log::

   cells 682.3 um2, 9 macros 6320.2 um2
   core widened to the memory row, 165.48 um
   pin channels 3.078 um
   239 pins every 14 tracks of M5

Check by global route
---------------------

Routing is not a stage of this flow yet, so the channel width was checked once with a trial
global route of the placed database on M2 to M6, with the kit's 0.25 layer adjustment. It found
no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              209237         36444           17.42%             0 /  0 /  0
   M3              254891         34071           13.37%             0 /  0 /  0
   M4              199259         23449           11.77%             0 /  0 /  0
   M5              255927         21861            8.54%             0 /  0 /  0
   M6              227568         25910           11.39%             0 /  0 /  0
   Total          1146882        141735           12.36%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - From utilization and 2:1
     - As built
   * - Core
     - 162.5 x 81.3 um
     - 165.9 x 81.0 um
   * - Die
     -
     - 168.0 x 83.2 um (2.02:1)
   * - Pin channel
     - 2.4 um
     - 3.08 um
   * - Utilization after placement
     - 53%
     - 53.0%

Detailed routing was not run, so pin access to the 139 memory pins on each channel edge is
not proven. If it fails there, the channel floor is the setting to raise, at the cost of a
wider partition.
