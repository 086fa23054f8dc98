Flow checks on bad inputs
=========================

Each check that the flow runs through global placement, and the placed-design check, was fed a
bad input once to see it fail. The bad inputs were scratch copies in the build folder, and none
is committed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Where it fails
     - Tool's line
   * - ``set_output_delay`` lines removed from the SDC
     - ``trie_segment-place-global``
     - ``Warning: There are 93 unconstrained endpoints.``, then
       ``the constraints leave endpoints unconstrained or unclocked``
   * - ``set_false_path -to [get_ports no_such_port]`` added to the SDC
     - ``trie_segment-place-global``
     - ``[WARNING STA-0366] port 'no_such_port' not found.``, then
       ``unmatched.sdc names objects that do not exist (2 warnings)``
   * - Power grid without the memory grid
     - ``trie_segment-floorplan``
     - ``[ERROR PSM-0069] Check connectivity failed on VSS.``, then
       ``error: check_power_grid failed on VDD``
   * - ``CORE_UTILIZATION=0.70`` and ``PIN_CHANNEL_MIN=-3.0``, which leave the memory row
       wider than the core
     - ``trie_segment-floorplan``
     - ``error: u_result.u_memory.u_macro lies outside the core``,
       ``error: g_level[0]...u_macro overlaps g_level[1]...u_macro``,
       ``error: floorplan has 5 problems``
   * - Memory moved onto its neighbour
     - ``macro_errors`` on the floorplan database
     - ``g_level[0]...u_macro overlaps g_level[1]...u_macro``
   * - Memory moved 2 um up, past the core
     - ``macro_errors``
     - ``g_level[0]...u_macro lies outside the core``
   * - Memory moved 24 nm down
     - ``macro_errors``
     - ``g_level[0]...u_macro at y = 40056 puts its pins off the track grid (48)``
   * - Memory VDD pin disconnected
     - ``supply_errors``
     - ``g_level[0]...u_macro/VDD is unconnected``
   * - Targets with other memory orientations, a swapped read-back pin order and M7 as top layer
     - ``flow/checks/placed_design.py``
     - ``FAIL memory orientation``, ``FAIL pin order: position 138``, ``FAIL routing layers``,
       ``17 passed, 3 failed``

The placed-design check also failed on a real fault of the first placement (see
`Memory edge <memory_edge.rst>`_). A missing database makes it exit with status 1.
