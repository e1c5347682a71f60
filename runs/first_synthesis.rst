First synthesis of the partition
================================

The partition was synthesized at both values of ``COLUMNS`` from the same RTL
(commit 1d49d5a with ``ms_pkg`` edited in a scratch copy), with the project's
synthesis script, the slow corner and the flow SDC, four threads.

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - cells
     - flops
     - cell and macro area, um2
     - worst slack before repair, ns
   * - 32
     - 20,194
     - 4,373
     - 596,850
     - -0.54
   * - 16
     - 14,513
     - 3,399
     - 504,548
     - -0.57

The slacks are the synthesis estimate with ideal clocks and fan-out wires,
before sizing and repair. The partition's synthesis estimate is 16,000
cells, and 16 columns come nearer to it (1,487 cells away against 4,194), so
``COLUMNS`` was set to 16 in ``ms_pkg``. At 32 columns the array took 6,179
cells, the compare tree 3,233 and the row registers 2,833. The RTL keeps
both values working, but the sizing parameter is not changed again.
