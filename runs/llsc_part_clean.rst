Partition from a clean build: a hold miss on an input and its fix
=================================================================

The release's ``make signoff`` (record ``llsc_release_first``) rebuilt the
partition from an empty build folder at commit 8025794. The signed-off third
layout had been made before the constraints took a small inverter at every
data input (specification, Partition input slew), so this was the first
layout built wholly with them. Its whole ``signoff run`` failed one check::

    FAIL  slack  hold/func/SS: -0.001479 ns (at least 0), scan_in[7] to
          u_event_fifo.g_way[2].entry[426]$_DFF_P_/SI; 1 of 10935 endpoints miss
    SIGNOFF FAIL llsc_part (not signed off): 27 passed; failed: slack

The same path missed in ``shift`` and ``mbist``; TT and FF passed by 0.6 and
1.0 ps.

Cause
-----

The flow's constraints drove every data input from the inverter with a
60 ps edge, for setup and hold alike. Sign-off drives them from a BUFx4, as
the specification has it, whose edge is faster, so the input nets reach the
first flops earlier than the flow saw. Hold repair on scan inputs, which feed
flops directly through a short chain of hold buffers, was therefore short by
a few ps.

Fix
---

The flow constraints now give the inverter for the late edge and the BUFx4
for the early one (``set_driving_cell -max`` and ``-min``), so that setup is
built for the top's slew and hold for sign-off's driver. The views still take
their input slew limits from the inverter.

Result
------

The partition was rebuilt from an empty build folder at commit b7a6171
(``make signoff-part``) and run through ``signoff run`` twice, the second time
with ``--record``, which wrote the figures now in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * -
     - commit 8025794 (release run)
     - commit b7a6171
   * - setup at SS (ps)
     - +20.7
     - +18.3
   * - hold at SS (ps)
     - -1.5
     - +0.3
   * - hold at TT, FF (ps)
     - +0.6, +1.0
     - +3.5, +2.6
   * - clock skew, port skew (ps)
     - 33.7, 11.0
     - 34.0, 10.7
   * - IR drop
     - 0.26%
     - 0.26%
   * - utilization
     - 51.3%
     - 51.3%
   * - placed cells
     - 37,807
     - 37,841
   * - wire length (um)
     - 241,186
     - 241,371
   * - DRC beyond stock, router markers, LVS
     - 0, 0, 7 of 7
     - 0, 0, 7 of 7
   * - verdict
     - FAIL (slack)
     - SIGNOFF PASS, 28 checks, with ``--record`` (the first run failed only
       ``record``, since the wire length differed from the recorded third
       layout's 236,460 um by 2.1%)

Hold now passes at every corner, but by 0.3 ps at SS, much less than the
flow's own estimate (+10.2 ps on the release run's final database). The
flow's extraction and sign-off's differ by about 10 ps on these input paths,
and flat timing has read hold inside a block 4 to 6 ps worse than the block
alone, so the partition's hold margin on inputs needs raising before the next
release.

Not done
--------

* The release run used the failing layout of commit 8025794; the fixed
  partition has not been through the top.
* The hold margin on the partition's inputs was not raised in this round.
