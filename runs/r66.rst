r66: a second ECO round on the top (trial, stopped)
===================================================

r65 left two ``prog_`` compares 2.9 ps short of setup at SS. Its func pass
had repaired them to +20.2 ps in a session where the nets that the pass
changes time as ideal wires until the shift pass routes them. A second
round of the same stage on r65's routed and extracted result
(``top-eco2``, flow variant ``eco2``, c0990fa) would time every net of
the first round on its own wires. The round was run by hand with the
stage's own commands in r65's build folder.

The leaves pass found no clock pin over 57 ps and ended. The func pass
read -2.9 ps, as sign-off did, and its setup repair stopped the session at
the first move::

    [INFO RSZ-0099] Repairing 12 out of 12 (100.00%) violating endpoints...
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.922 | ...
    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
     7# rsz::UnbufferMove::doMove(sta::Path const*, float)

With ``-skip_buffer_removal`` (4cbb778) the next move stopped it the same
way, in a cell swap::

     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     6# rsz::SizeUpMove::doMove(sta::Path const*, float)

The same happened with the shift pass's own database (``6_1_fill.odb``,
written before the final report) as the source, so the final report is not
the cause. The first round's func pass, which reads a database that a
session with a global route also wrote, repaired without fault in r64 and
r65; in those runs the repair reported EST-0027 (no estimated parasitics)
at each call, and in this round only at ``repair_design``. The skip was
reverted, so the first round's script is r65's. The setup miss of 2.9 ps
stays open, and ``top-eco2`` is not used by ``make signoff``.
