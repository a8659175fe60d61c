Release 1.2 baseline (slice-16, top-16)
=======================================

The first full run on the sources with release 1.1's change folded in, with the flow as release 1.1 left it: both levels from synthesis to GDS, then the whole sign-off run of each configuration. Its power is the figure that release 1.2's measures are judged against.

The slice came out cell for cell as release 1.0's (the routed DEF has the checksum of run slice-15), and sign-off gave SIGNOFF PASS with 30 checks passed. The top was built again from synthesis with the event count in its RTL. Its sign-off failed four checks:

::

    FAIL  crossings    10 of 11 items passed
        fail other/u_reg_ctrl.*: u_ctrl_reset.released: matches no crossing that an earlier entry has not taken
    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 12 pins over; worst u_event_fifo.push_held[15]$_DFF_P_/RESET_B 1.11 ns (at most 1)
    FAIL  slack        47 of 48 items passed
        fail setup/func/slow_1p08V_125C: -0.34495 ns (at least 0), u_equalizer.s3_valid$_DFF_PP0_/Q to
             u_equalizer.g_bank[0].u_bank.u_macro/A_ADDR[5]; 3 of 6551 endpoints miss, by 0.4811 ns in all
    FAIL  record       14 of 16 items passed

The flow had reported +0.314 ns of setup slack and no slew miss on this top. Its routed extraction read wires far lighter than sign-off's (the record of the timing comparison gives the causes), so its repair left these paths and the reset net short. The scan stitch of the new top ends no chain on ``u_ctrl_reset.released``, which the configuration's crossing entry for ``scan_out`` still named. All three are taken up with the measures' first run, on the flow that reads timing as sign-off does.

Power at the workload
---------------------

Typical corner, the bench's workload run (191,280 cycles), from each level's report and ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - slice
     - top's own cells
     - top with the slices
   * - memories
     - 18.78
     - 7.44
     - 
   * - flops and latches (sequential)
     - 9.86
     - 10.24
     - 
   * - clock buffers and gates (clock)
     - 4.61
     - 5.24
     - 
   * - data buffers and gates (combinational)
     - 5.35
     - 2.10
     - 
   * - total
     - 38.59
     - 25.03
     - 179.40
   * - workload energy
     - 57,672 nJ
     - 
     - 268,091 nJ

By kind of cell, the slice has 4 banks (18.78 mW), 2,151 flops (9.64), 2,048 latches (0.22), 68 clock gates (0.14), 830 clock buffers (4.47), 8,159 data buffers (3.69) and 20,159 other gates (1.66). The top's own cells are 4 memories (7.44 mW: kernel store 4.43, noise banks 1.32 each, detector state 0.36), 2,298 flops (10.20), 1,028 latches (0.04), 19 clock gates (0.05), 732 clock buffers (5.19), 7,162 data buffers (1.64) and 5,724 other gates (0.46). The plan's section on release 1.2 takes these apart by unit and register group and derives the measures from them.
