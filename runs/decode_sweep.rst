Read-decode sweep of the group table
====================================

The group table in ``vrs_tile`` holds 81 entries (``GROUP_ENTRIES`` of 78
plus 3) and reads them by slot on two ports. Release 3.0's draw left the slot
decode of one entry in ``read_allocated`` stuck at 1 as a survivor, and the
free-slot phase of ``+test=reset_core`` was added to catch it. That the phase
catches the fault on every entry and port, and not only on the draw's entry
70 and port 1, had been shown once by a sweep outside the build. ``make
decode-sweep`` now runs that sweep, on release 3.0's RTL and the bench of
``287a454``.

Run
---

The sweep ran once at ``6481644`` in a clean clone, held to six cores::

    taskset -c 0-5 make decode-sweep THREADS=6

With six threads the target runs three copies at a time, each on one
simulator thread with its build held to one thread. The 162 copies were built
in ``build/decode_sweep/`` and the log is ``build/own/decode_sweep.log``.

::

    Table: 81 entries, 2 read ports; fault tests/cases/faults/table_read_decode_stuck.patch sticks entry 70 on port 1
    Made 162 copies, each changing line 103 of vrs_group_table.sv alone
    Copy entry70_port1 equals the table with the fault's patch applied
    Unmutated design: +test=reset_core pass in 1.5 s
    Sweeping 162 copies, 3 at a time, time-out 40 s a run
    [143/162] entry70_port1   caught     0.9 s  ERROR cycle 1958: tile 0: write to 1d8 enables cc00 with no color pending
    Total 62.9 s
    PASS decode sweep: 162 of 162 caught

The make call took 63.7 s of wall time, and each run took 0.8 to 1.6 s. In
155 copies the first error is a write for a free slot in the free-slot phase.
The copies for entries 1 to 7 on port 0 fail earlier, at cycle 1651, in the
phase that holds eight slots on tile 6.

=====================================  ========================  ========================
Figure                                 Before                    This run
=====================================  ========================  ========================
Copies of the decode                   162, outside the build    162, ``make decode-sweep``
Copies caught by ``+test=reset_core``  162                       162
Unmutated design                       not recorded              passes
=====================================  ========================  ========================

Negative run
------------

``make decode-sweep-no-op`` sweeps the fault's own copy and one more whose
edit matches entry 81, past the table, so that the line changes and the
logic does not. It must fail with that copy as the survivor, and it did::

    [  2/2] entry81_port0   SURVIVED   0.9 s
    FAIL decode sweep: 1 of 2 caught (survivors: entry81_port0)
    Decode sweep no-op: the sweep failed as it must

The script was also run with stand-in simulator commands that hang past the
time-out, end on a signal, exit without the bench's verdict or never start the
bench, and with a table whose decode line occurs twice or not at all. Each of
these ended in ``FAIL decode sweep`` and exit 1.

Not run or left open
--------------------

- Only ``+test=reset_core`` runs on each copy. The other eleven runs were not
  tried on the copies, so the sweep says nothing of which of them would also
  catch the fault.
- The sweep is not part of ``make ci``.
