Bench: sub-bank write stage through a core reset
================================================

Bench runs (``signoff run <level>.toml --only lock,design,bench -j 4``) on the RTL of 497b6e8, once
unchanged and once with the sub-bank's write-stage valid reset to 1 instead of 0. The new bench is that
of aacdff9, whose ``bist`` run pulses a core reset after the completed BIST and reads the same table words
again.

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - bench
     - result
   * - top
     - valid reset to 1
     - 497b6e8
     - bench PASS, 16 of 16
   * - top
     - valid reset to 1
     - aacdff9
     - bench FAIL in ``bist``, cycle 48,542: threshold read 0x00001234, expected 0x0000FFFF
   * - partition
     - valid reset to 1
     - aacdff9
     - bench FAIL, same read
   * - top
     - unchanged
     - aacdff9
     - bench PASS, 16 of 16

The bench stops at its first failure, so only a sub-bank whose last write was a threshold load was seen
to fail. The same fault also writes an update that was one stage short of its write at the reset edge;
the interface specification lets a core reset keep updates up to any point at or after those whose
events were sent, so that part does not show at the ports.
