Sustained rate with one lane: the totals reservation
====================================================

With ``LANES = 1`` the workload run reports ``sustained_cycles`` 37, against the banks' bound of
32 cycles for a 16-beat scan (*Mahogany-CSE design specification, Bank ports and throughput*). We
traced the gap on the RTL of commit 55ba644 with a probe that printed, in every cycle, the
scheduler's stream register, its oldest ready context, the totals reservation and the pick, the
port of every partial and offset bank, the buffer heads, the D1 issue and the parent link. The
probe and its scripts stayed in the build folder. The RTL was not changed.

Cause
-----

A non-root context is picked only when the totals queue has room for all of its beats, counting
the totals of earlier scans that are still in the network (*Mahogany-CSE pipeline, Stalls*). The
scheduler keeps that count in ``reserved``. A pick adds the length of the scan, and each total
that is loaded into the ``par_tx`` register takes one off in the following cycle. With 16 slots
and a 16-beat scan, a pick needs ``reserved`` to be 0, so every total of the previous scan must
have left first.

The last total of a scan is loaded in U5 of its last beat, 4 cycles after that beat was in U1,
and ``reserved`` reaches 0 one cycle later. A 16-beat scan can therefore start no earlier than
5 cycles after the last U1 cycle of a 16-beat scan before it, with either lane setting. The
rule is set in ``cse_scheduler.sv`` (lines 143 and 144 for ``needed`` and ``room``, 149 for
``pick_valid`` and 153 to 161 for ``reserved``), with the release from ``send`` in
``cse_parent_link.sv`` (lines 68 and 111) and the queue depth ``TOTALS_QUEUE_SLOTS`` in
``cse_pkg.sv``.

With one lane the wait is never covered by other work. The partial banks are read only in
phase 0, and buffer heads are popped and written in the phase 1 cycles of the stream, so a
stream leaves room for the 16 writes of the next scan and streams could run back to back. In
the steady state of the workload all 16 contexts are busy and 14 of them are ready with every
beat stored, so a ready context is always waiting when a stream ends. In each of the 5 cycles
from the last U1 cycle of a stream to the cycle before the next pick, the only condition of
``pick_valid`` that fails is ``room``. No write is held (``write_held`` is low), the totals queue is empty, a parent
credit and a credit for every child are held, and the D1 rule only delays the downsweep, which
keeps up because offsets arrive every other cycle.

Trace
-----

One lane, workload run, seed 1. Context 0 ends its stream and context 1, which is stored and
ready, waits for room. ``U1`` gives the context, beat and phase of the stream register,
``partial`` and ``offset`` the port of the banks (read, write or idle), and ``sent`` marks a
total that is loaded into the ``par_tx`` register.

.. code-block:: text

   cycle  U1               ready   reserved  room  pick  partial  offset  sent
    3058  ctx  0 beat 15.0 ctx  1       3     0     0        R       R
    3059  ctx  0 beat 15.1 ctx  1       3     0     0        W       W  total
    3060  -                ctx  1       2     0     0        W       R
    3061  -                ctx  1       2     0     0        W       W  total
    3062  -                ctx  1       1     0     0        W       R
    3063  -                ctx  1       1     0     0        W       W  total
    3064  -                ctx  1       0     1     1        -       R
    3065  ctx  1 beat  0.0 ctx  2      16     0     0        R       R

Over each 37-cycle period of the steady state the banks are used as follows (every partial
bank alike, since all children deliver in step).

.. list-table::
   :header-rows: 1

   * - Bank
     - Read
     - Written
     - Idle
     - Where the idle cycles fall
   * - partial, one lane
     - 16 (phase 0)
     - 16 (12 in phase 1 of the stream, 4 in the wait)
     - 5
     - the pick cycle and the first four phase 1 cycles of the stream, before the first beat of
       the next contribution can be written
   * - offset, one lane
     - 16 (downsweep)
     - 16 (network, U5 of phase 1)
     - 5
     - early in the stream, before the new scan's offsets come back
   * - partial, two lanes
     - 16
     - 16
     - 0
     - 
   * - offset, two lanes
     - 16
     - 16
     - 0
     - 

Two lanes
---------

The same wait acts with two lanes. In the workload it costs nothing, because after a stream the
partial banks take the 16 writes of the next contribution, and no context is ready until they
have landed. The reservation reaches 0 in the fifth of those cycles.

.. code-block:: text

   cycle  U1               ready   reserved  room  pick  partial  offset  sent
    3027  ctx 12 beat 15   none         5     0     0        R       W  total
    3028  -                none         4     0     0        W       W  total
    3031  -                none         1     0     0        W       W  total
    3032  -                none         0     1     0        W       R

It shows when the next scans are already stored. The testbench run ``stored_burst`` withholds the
parent's credits until context 0's totals fill the queue and contexts 1 to 3 are stored, then
grants them. Each stored scan should then follow the one before it with no gap, and instead
starts 5 cycles late while the partial banks stand idle.

.. code-block:: text

   cycle  U1               ready   reserved  room  pick  partial  offset  sent
     205  ctx  2 beat 15   ctx  3       5     0     0        R       W  total
     206  -                ctx  3       4     0     0        -       W  total
     209  -                ctx  3       1     0     0        -       W  total
     210  -                ctx  3       0     1     1        -       R
     211  ctx  3 beat  0   none        16     0     0        R       R

The run checks the spacing of first totals at the ``par_tx`` pins and fails at both settings. It
is not among the bench's twelve sign-off runs while it fails.

Figures
-------

The figures come from ``make bench`` and ``make bench-lanes1`` with ``TEST=workload`` or
``TEST=stored_burst`` and ``SEED`` 1 to 4, which gave the same figures for every seed. The
deeper queues are a scratch copy of the package with ``TOTALS_QUEUE_SLOTS`` raised, run the same
way with seed 1, and show only that the reservation accounts for the whole gap.

.. list-table::
   :header-rows: 1

   * - Run
     - 16 slots, two lanes
     - 16 slots, one lane
     - 21 slots, two lanes
     - 19 slots, one lane
   * - workload, ``sustained_cycles``
     - 32
     - 37
     - 32
     - 32
   * - stored_burst, first totals apart
     - 21 (16 expected), fails
     - 37 (32 expected), fails
     - 16, passes
     - 32, passes

With one lane the workload gave 35 at 17 slots, 33 at 18 and 32 from 19 on, two cycles for each
slot, because totals leave every other cycle. The twelve sign-off runs still pass with the
testbench that holds ``stored_burst`` (``signoff run signoff/cse.toml --only design,bench``), and
the sign-off build of the testbench fails ``stored_burst`` by the same 21 cycles.

Decision
--------

The RTL stays as frozen in this closure. The specification states the crossing of a stored scan
(16 cycles) and the sustained rate (32 cycles), and both hold at two lanes. What the trace adds
is a gap of 5 cycles between stored scans that follow each other, so a burst of stored 16-beat
scans runs at one scan every 21 cycles rather than every 16. A fix changes the scheduler or the
parent link (a totals queue of 21 slots, or a room check that counts the totals leaving in the
cycles before the new scan's first total arrives), which then needs the pipeline model, a new
synthesis and a new layout. It is listed as open, and ``stored_burst`` stays in the testbench as
a failing run outside the sign-off runs.

Not checked
-----------

Whether the room check can be relaxed safely was not examined. In the steady state of both runs
the totals queue stayed empty and a parent credit was held in every cycle, so the reserved slots
were never used, but the rule exists for a parent that withholds its credits, and a change to it
belongs in the pipeline model first. A deeper queue was only simulated, not synthesized. The
one-lane gap was not looked at with a parent of fewer credits, beyond a scratch workload with six
parent slots and partner loops of 1, 4 and 7 cycles, which gave 37 at one lane and 32 at two.
