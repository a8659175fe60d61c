Faulty inputs of the ECO's own checks
=====================================

These files are written by hand. Each must make its check fail.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - file
   * - ``eco-mutants`` (``eco/changed_mutants.py``)
     - a mutant table of a held draw in which one mutant on a line that release 1.5's patch adds survived, beside
       a caught one on another added line and a survivor outside the changed logic (``make eco-mutants-fails``)
     - ``changed_survivor.csv``
   * - ``eco-line-mutants``
     - one mutant each of the lines that release 1.5's patch adds and of the clear that they feed: ``beam_seeded``
       without ``!s2_seed_clear``, either restart without its seed clear, the clear leaving a flag set, the clear on
       beat tokens only, the clear one stage early, and the missing-``frame_first`` marker sent as a beat. The
       restart run of the top's bench must fail on each
     - ``line_*.patch``
