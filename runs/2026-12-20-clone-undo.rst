=========================================
Run T4: copies without gain taken out
=========================================

Review finding T4 asks that a register whose worst copy is no better than the
register was before cloning lose its copies, or that the clone table give the
reason they stay. The cloning stage now writes such registers, with the place
each had before, to ``reports/clone_undo.txt``. ``flow/clone_undo.tcl`` then
runs in a session of its own: it moves the loads back to the original,
deletes the copies and the buffers behind them, puts the register back,
and repairs and legalizes again.

A first version did this inside the cloning session. ``repair_design``
then stopped with signal 11 in ``sta::dbNetwork::net``, because the session's
timing graph still held the deleted copies. In the new session the copies
are gone before the timer is built.

Run T4 repeated the cloning stage on run G1's placed database, on 2 threads,
in a scratch folder:

::

   cloned 21 of 100 candidate registers into 147 copies
   copies removed from 8 registers, 91 copies kept

.. list-table::
   :header-rows: 1

   * - Register (u_correlator.)
     - Slack before cloning (ps)
     - Worst copy (ps)
     - After removal (ps)
   * - corr_sample_d[0]
     - 54.3
     - 8.8
     - 17.4
   * - corr_sample_s[0]
     - 35.0
     - -0.1
     - 17.7
   * - corr_sample_s[1]
     - 43.4
     - 1.3
     - 12.3
   * - corr_sample_s[2]
     - 18.4
     - 5.1
     - 13.6
   * - corr_sample_s[3]
     - 40.3
     - 21.2
     - 7.3
   * - corr_sample_s[4]
     - 16.0
     - 2.2
     - 20.3
   * - corr_sample_s[5]
     - 33.6
     - 10.1
     - 3.1
   * - corr_sample_s[6]
     - 60.5
     - 19.0
     - 1.1

All figures are setup slack at SS through the register output, estimated
after placement and repair. The slack before cloning is not reached again
after removal: the repair buffers the restored net anew, and the repair
leaves positive slack alone. Five of the eight come out better than their
worst copy, three worse, and all stay positive. ``scripts/clone_table.tcl``
reads the new report lines and names each register without copies with its
figures; it passes on the T4 database (13 cloned registers listed, the worst
copy better than before at all 13).

Not run: the change in a routed run. Run F4 started before it and keeps
every copy.
