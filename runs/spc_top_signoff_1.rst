Top sign-off: first whole runs
==============================

The routed top was first held to sign-off's slack and electrical checks alone, then to whole runs. What those
runs found and what we changed:

- Hold in shift mode failed by 0.57 ns at 80 endpoints, from register port flops on clk_ctrl straight into the
  scan inputs of core flops. The chain stitcher told the domains apart by name, and the database keeps an escape
  before each bracket while the timer does not, so every control flop with a bracket in its name counted as a core
  flop and got no lockup latch. Names are now compared without escapes.
- 105 ports met logic with no buffer, and the slice outputs loaded up to 131 fF at the typical corner against a
  limit of 120 fF, which the slow views do not show. Every port and every slice output now gets a buffer at
  placement, and setup repair takes no buffer out.
- Slews of up to 3.2 ns on scan enables, test-mode muxes and reset pins tied high. The timer gives no slew to a
  net that case analysis holds, so repair never saw the trees of scan_en and test_mode; they are now repaired with
  their case analysis lifted. Shared tie cells had been buffered across the memories; each tie load now gets its
  own tie cell.
- The root of clk_ctrl's tree drove 11 leaf buffers against the fanout limit of 8. The design's fanout limit is
  now stated before the tree is built.
- Equivalence failed on the eight scan inputs of u_slice0, which the stitcher had moved behind the top's own
  segment. The top's segment now follows the slices' chains, ahead of the scan outputs, so every slice input keeps
  the net that synthesis gave it.
- The crossing entries named registers without their module, and matched nothing.
- In shift mode the crossing's D paths, which scan_en closes, failed hold between the domains. The shift
  constraints now drop hold between the two domains' flops and keep the lockup latches timed.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failed or open
   * - first whole run
     - FAIL
     - equiv (u_slice0 scan inputs), stopped in the decks
   * - second whole run
     - FAIL, 27 passed
     - crossings, electrical (9 scan-enable slews up to 1.19 ns, fanout 11), levels, record
   * - third whole run, with --record
     - OPEN, 29 passed
     - levels
   * - final run, with --record
     - OPEN, 29 passed
     - levels

The final run's slack, worst of func and shift (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow
     - 0.507
     - 0.142
   * - typical
     - 2.070
     - 0.081
   * - fast
     - 2.620
     - 0.001

The worst hold is into the noise bank's data input at the fast corner. The flow repairs hold at the slow corner
only, with 0.1 ns in hand at the memories. A try with 0.2 ns there ended with the flow's own hold at -0.16 ns
after routing, and the detector state's input 15 ps short at the fast corner, so we kept 0.1 ns.

::

    OPEN  levels       0 of 1 items passed
            fail spc_slice: build/signoff/spc_slice/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN spc_top (not signed off): 29 passed; open: levels

The levels check stays open until the slice's own run passes on the same GDS; the slice's run was OPEN on gate
simulation when these ran. The decks run without the kit's extra rules, as a release of this size does.

Skew across the hierarchy is our own flat script's: 0.76 ns on the second run's layout, 0.64 ns on the final one,
against 0.7 ns (see the clock record). Not checked: the antenna ratios inside the slices, which their views hide.
