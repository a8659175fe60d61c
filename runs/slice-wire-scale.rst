Slice runs 09 and 10: slow corner wires, test inputs and port buffers
=====================================================================

Sign-off extracts the routed slice once, with the kit's nominal rules, and scales the capacitance by 1.12 for
the slow corner and 0.88 for the fast one. The flow had estimated and extracted at the nominal value, so every
long net into the window select read about 7% fast. On the path of slice-08 the data took 6.39 ns in the flow
and 6.84 ns in sign-off. The estimates from the clock tree on, and the routed extractions, now take the same
scale for the corner of the session.

The scan enable and test mode inputs are held constant in each mode, so the timer gave their nets neither
parasitics nor slew checks, and their trees reached 1.2 to 1.5 ns at the clock gates' SCE pins. Their case
analysis is now taken off while repair_design runs in the tree and global route stages, with the estimates
made again, and the SDC is read back after it.

The two ports of slice-08 without a buffer had kept the four-drive buffers of placement repair, which
buffer_ports left alone and setup repair removed later. Every buffer on a port net is now kept by dont_touch,
and is made an eight-drive buffer, since a fixed one-drive or two-drive cell cannot carry the long wire to the
pin registers (bc_kernel[17] missed setup by 0.025 ns behind a two-drive buffer).

The setup margin at global route went from 0.05 to 0.2 ns, which routing and extraction have partly taken
back since.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - routed setup, flow (ns)
     - sign-off setup (ns)
     - sign-off hold (ns)
     - electrical
   * - slice-08
     - tie cells and port buffers
     - +0.056
     - -0.403
     - not read
     - 36 SCE pins, 2 ports
   * - slice-09
     - wires scaled, test inputs free in repair
     - -0.025
     - not run
     - not run
     - not run
   * - slice-10
     - port buffers of eight drives
     - +0.113
     - +0.114
     - +0.047
     - pass

In slice-10 the slack, electrical and clocks checks passed at every corner and in both modes.
