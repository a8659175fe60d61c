Slice grid stage: connection of the rails
=========================================

The first power grid of the slice had Metal1 rails, horizontal Metal5 straps at a 40.32 um pitch and vertical
TopMetal1 straps, with the rails joined to Metal5. The grid generator stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (7.6800, 203.9000) - (1616.6400, 812.9200) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The channel is the whole logic band. Metal5 runs horizontal, like the rails, so no Metal5 strap crossed a rail and
no via between them could be made.

The rails now join the TopMetal1 straps directly through stacked vias, and Metal5 straps are laid only over the
banks, where they cross the banks' upright Metal4 supply pins and join TopMetal1 above. The band keeps Metal5 for
signals, which the accumulator loop needs over the banks too.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - rails to Metal5, Metal5 to TopMetal1
     - PDN-0179, no grid
   * - rails to TopMetal1, bank straps on Metal5 at 20.16 um
     - built; VDD and VSS each pass the connectivity check

Current density and IR drop of this grid are not yet measured. They need the routed database and the workload.
