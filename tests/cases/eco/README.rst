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
