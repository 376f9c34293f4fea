r02: early sign-off of the placed partition
===========================================

``signoff run --early`` on the database of r01 failed in its sdc check.
Every port lacked a ``[[timing.port]]`` entry, so the partition's own
budgets were held to nothing, and no input had a driving cell.

::

    FAIL  sdc          15 of 23 items passed, 62 s
      fail input_delay/func: desc_data[0], ... no [[timing.port]] gives input_ns
      fail driver/func: cfg_enable, clk_core, clk_eng and 298 more: no set_driving_cell for both edges, min and max

The fix was in two parts. The partition's SDC now drives every input from
``BUFx4_ASAP7_75t_R``, as the top's port buffers do, and the port budgets
derived in the constraints chapter were entered in the sign-off
configuration (``eng_*`` 500 ps, ``prog_*`` 700 ps then, the rest 400 ps,
and 4 ns in shift).

.. list-table::
   :header-rows: 1

   * - check
     - r02
     - after (r04)
   * - lock, placement, exceptions, constrained
     - pass
     - pass
   * - sdc
     - 15 of 23
     - 23 of 23

Not checked: anything beyond the early set (slack, clocks, routing).
