Tap master at the top
=====================

Release 1.0's top stayed SIGNOFF OPEN on one item, ``lvs`` wells, which stood in the pending list
as a ``tool:`` row saying that the untied n-wells all lay on P1's centre line. That was wrong.
Sign-off printed the first five places and a count::

  wells  fail  1112 n-wells reach no tap (fill every row): 183.18,258.66 um, 183.18,303.48 um,
               183.18,262.98 um, 183.18,307.8 um, 183.18,297.54 um and 1107 more

The five places it prints are all on P1, but the other 1,107 are not.

Cause
-----

The design had two tap masters, one for each level: the partition places
``TAPCELL_ASAP7_75t_L`` and the top placed ``TAPCELL_ASAP7_75t_R``. A probe script (not part of
the flow) merged the n-wells of the fourth clean run's top GDS (record ``llsc_release_fourth``) and
counted the wells that touch no tap, first with both masters as taps and then with each alone.

.. list-table::
   :header-rows: 1

   * - taps counted
     - n-wells touching no tap
     - of those, touching a logic cell
   * - both masters
     - 0 of 2,796
     - 0
   * - ``TAPCELL_ASAP7_75t_R`` only (the top's)
     - 1,200, all inside the partitions (300 each)
     - 1,112, 278 on each partition's centre line (x = 57.80, 183.18, 296.60 and 421.98 um)
   * - ``TAPCELL_ASAP7_75t_L`` only (the partition's)
     - 1,596
     - 781

The GDS holds 7,844 ``_L`` taps (1,961 in each partition) and 8,735 ``_R`` taps. Sign-off's count
is exactly the partition wells that touch a logic cell when only the top's own master counts as a
tap. Every partition well reaches a tap, but of a master that the top's database does not use. Our
own wells check took every tap master and passed, which is why the two disagreed.

Fix
---

The top now places the partition's master, ``TAPCELL_ASAP7_75t_L`` (commit 8d5a4b1). Changing the
top keeps the released partition layout. The tap has no devices, and the partition already has it
beside all three threshold-voltage flavours and passes DRC.

While the full run built the partition, a copy of the fourth run's top final database had its
8,735 taps swapped to ``TAPCELL_ASAP7_75t_L`` (the same footprint) and was streamed again, and
``signoff run signoff/llsc.toml --only lvs`` passed it, 7 of 7 items in 1,176 s. Sign-off noted
that nothing failed under the wells row any more. Only ``lvs`` ran on that copy.

The fifth clean run (record ``llsc_release_fifth``) then built both levels with the change.

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - release 1.0 (fourth clean run)
     - release 1.0.1 (fifth clean run)
   * - ``lvs`` wells
     - fail, 1,112 n-wells reach no tap (pending ``tool:`` row)
     - pass, 0 n-wells reach no tap
   * - ``lvs``
     - open, 6 of 7 items
     - pass, 7 of 7 items (2,046 s)
   * - ``drc``
     - pass, 0 beyond stock
     - pass, 0 beyond stock (4,543 s)
   * - verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF PASS, 29 passed
   * - every other sign-off figure
     - as recorded
     - the same

The top's final DEF differs from release 1.0's only in the masters of its taps and of the filler
cells, which take the flavour of their neighbours.

The pending row is gone, and ``make wells-check`` has left ``make signoff``, since sign-off now
makes that check itself. The target and its fault case stay for use by hand.
