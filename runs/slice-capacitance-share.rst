Slice runs 02 to 04: capacitance share of the grade
===================================================

The grade allows 80% of each Liberty pin's capacitance limit. The first grade script set that share on every
driver pin with ``set_max_capacitance``. A test with a share of 5% reported no violation at all, while a limit of
5 fF on the whole design reported many, so the timer reads no capacitance limit on pins, and neither repair nor
our reports saw the grade.

The flow now reads copies of the kit's Liberty, made in ``build/kit`` from the grade script, with every
``max_capacitance`` and ``default_max_capacitance`` scaled by 0.80. Synthesis, repair and the placement report all
read these copies, so the grade holds for cells that repair adds. Sign-off still judges the kit's own limits.

.. code-block:: text

   kit:    47  max_capacitance : 0.3;     24  max_capacitance : 0.6;
   copy:   47  max_capacitance : 0.24;    24  max_capacitance : 0.48;

.. list-table::
   :header-rows: 1

   * - run
     - capacitance limits
     - WNS (ns)
     - TNS (ns)
     - cell area (um2)
     - capacitance violations at 80%
   * - slice-02
     - kit's, SDC pin limits ignored
     - -0.206
     - -0.998
     - 634,332
     - not measured
   * - slice-03
     - copies at 80%
     - -0.231
     - -0.574
     - 628,713
     - 0

The same run's early sign-off failed on port budgets that the configuration did not state and on the func mode's
false paths on the scan ports, which matched no path. The configuration now states the budgets of the SDC, and
func mode times the scan ports at the broadcast's and the return's budgets (slice-04), after which the early run
gave SIGNOFF PARTIAL.
