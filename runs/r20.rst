r20: partition clock tree stopped by the hold buffer limit
==========================================================

The first clock tree of the partition was built on r09's placement with a
hold margin of 15 ps (``HOLD_SLACK_MARGIN``). The tree itself was built,
the FIFO macros' clock pins were hung on the register tree, and the setup
repair after the SDC was read again finished. The hold repair then found
4,172 endpoints below the margin and added buffers until the resizer's
buffer limit stopped the stage with RSZ-0060. No database was written.

From 1,427 buffers on, the worst endpoint stayed at -6.3 ps
(``u_buffer.g_entry[16].value[24]``, scan input) while the repair spent
the remaining 3,156 buffers on other endpoints. The stage's own log was
not kept in the build folder. The figures below come from the console log
of the make run.

::

    repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
    [INFO RSZ-0046] Found 4172 endpoints with hold violations.
        final |       0 |    4583 |            0 |    +8.5% |  -6.251 | -81.745 | u_buffer.g_entry[16].value[24]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4583 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most of the hold debt sits on the scan hops, whose SI pins are fed
directly by the previous flop's output. A probe that rebuilt the same tree
and stopped before the repair counted the endpoints under each margin,
taking the worse of the two corners.

.. list-table::
   :header-rows: 1

   * - endpoints
     - under 0 ps
     - under 15 ps
   * - scan inputs (SI, of 4,570)
     - 851
     - 3,408
   * - data inputs (D, of 4,747)
     - 527
     - 601

The 15 ps margin thus pulled in about 2,550 scan hops that already met
hold. The margin was lowered to 5 ps in the partition's clock tree
settings, which apply to every later stage, and r21 repaired hold with
it.

.. list-table::
   :header-rows: 1

   * - clock tree hold repair
     - r20 (15 ps)
     - r21 (5 ps)
   * - worst hold slack before repair
     - -45.8 ps
     - -45.8 ps
   * - endpoints under the margin
     - 4,172
     - 2,618
   * - hold buffers inserted
     - 4,583, stopped by RSZ-0060
     - 3,215
   * - worst hold slack after repair
     - -6.3 ps
     - +5.0 ps
   * - area added by the repair
     - 8.5%
     - 5.9%

The 5 ps margin leaves less room for the difference between the
estimated and the extracted parasitics. The hold result on the extracted
database of the final stage was not checked here.
