Flow and floorplan checks on bad inputs
=======================================

Each check that the flow and ``scripts/check_floorplan.tcl`` make was run
once on an input built to break it. All inputs were scratch copies, made
from the databases of ``recon-place-1``, and every run exited with 1.

.. list-table::
   :header-rows: 1

   * - bad input
     - what stopped it
   * - ``tile_data[0]`` moved to the west edge on Metal3
     - ``pins bist_address[0] and 134 more FAIL tile_data[0] on Metal3 at 0.0 399.95``
   * - ``set_false_path -from [get_ports no_such_port]`` added
     - ``[ERROR FLW-0001] constraints ... give 2 warnings, each a name that matches nothing or a command that does not apply``
   * - ``tile_ready`` left without an output delay
     - ``[ERROR FLW-0001] 1 endpoints are unconstrained``
   * - bank halo of -5 um
     - ``[ERROR MPL-0034] Cannot place u_bank0.u_macro at (-4.52, 476.24) (412.12, 812.7), outside of the core``
   * - ``u_bank1`` moved onto ``u_bank0``
     - ``[ERROR FLW-0001] macros u_bank0.u_macro and u_bank1.u_macro overlap``
   * - ``global_connect`` left out after placement
     - ``supply pin place7531/VDD is not on a POWER net`` and ``[ERROR FLW-0001] 3146 supply pins are unconnected``

The overlap case ran ``check_macros`` alone on the floorplan database. The
negative halo was stopped by the macro placer before the flow's own check.
