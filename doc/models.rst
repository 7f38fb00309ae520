Protocol models
===============

We check the sharing protocol of the engine with two Murphi models before
the RTL of ``seq_alloc``, ``sb_bank`` and ``retry_queue`` is written. The
message model (``model/messages.m``) follows MPDUs, grants, reports and
retries between two links and the top. The pipeline model
(``model/pipeline.m``) follows one scoreboard bank and the sequence
allocator edge by edge. ``make model`` compiles each with rumur, runs it in
``build/model/`` and fails on any error, invariant, deadlock or liveness
violation, or a run longer than five minutes. ``make model-faults`` seeds
the protocol faults listed below and fails if a model misses one. Neither
target runs in CI.

Message model
-------------

The model holds one session on two links. Every link has its slots (queued,
in the A-MPDU, RETRY, OFFERED), its builder with up to two number requests
outstanding and its resolver. The top has the allocator with sticky
refusals, the walk, the scoreboard rows of the session, the retry queue and
its pull server. The queue manager offers MPDUs whenever a link of the
session has room beyond the reserve, and it may mark one MPDU in circulation
too long for link 0. The MAC answers an outstanding A-MPDU with any bitmap,
a short bitmap or no block ack.

A message that the receiving state does not expect stops the run: a grant
with no request outstanding, a grant after a refusal in one A-MPDU, a retry
or END for a link that has not pulled, an END whose count differs from the
retries handed, and an rty credit with no OFFERED slot.

We check:

* Ownership. No MPDU is held in two places, and no number by two MPDUs
  (R4). OFFERED slots do not count, because their entries sit in the top's
  buffer.
* Data. A scoreboard bit is set only for a number inside the window whose
  MPDU is finished, never twice, and a walk counts only bits set for the
  number it passes (R6).
* Window. ``next - ws`` never exceeds ``W``, and every number in use lies
  inside the window.
* Order. Numbers granted into one A-MPDU increase.
* Deadlock. From every state there is a way to finish every MPDU with
  ``ws = next`` (R2, R10). A state with no enabled rule also fails.

============================= ============================================
Size                          Value
============================= ============================================
Links, sessions               2, 1
Window, sequence space        2 in 4 numbers, so every position is reused
Scoreboard                    2 rows of 2 bits
MPDUs in circulation          3, reused once finished
Count limit ``C``             2
Slots per link                3 (reserve 1, so a pull hands at most 1)
Retry queue, retry limit      2, 2
rty buffer                    1 entry
============================= ============================================

The run explores 583,908 states in about a minute, most of it spent on the
liveness proof. Compiling the verifier takes about two minutes more.

The model leaves out, to stay small:

* The assignment buffer. Entries reach the link as they are sent.
* The timing of MERGE and WALK at the banks. The updates of a report are
  merged as it is resolved, and a walk is one step from its read to the add
  to ``ws``. The pipeline model covers that timing.
* Pulls by an idle link that cannot find anything, which return END 0 and
  change nothing.
* Byte lengths (only the count limit and the oversize case), descriptor
  drops, session disable, resets, APB, reports for another session and
  reports with no A-MPDU outstanding.
* Fairness. The liveness check asks that the session can drain, not that
  it must under every schedule.

Pipeline model
--------------

The model is one file run as two units, because their state spaces would
otherwise multiply. Every rule is one clock edge. The SRAM is read on even
edges and written on odd edges, the read data is captured on the next edge,
the merge is computed from the capture flop and loaded into the write-data
flop on the edge after, and the row is written on the following odd edge.
The only forward selects the write-data flop when it holds the same row.
There are no stalls. A reference row set is updated when each operation is
accepted, and each merge result, walk count, grant and number must equal
the reference.

* Bank unit: one bank with 2 rows of 2 bits and four round-robin sources
  (two links sending MERGE, the retry queue sending SET, the allocator
  sending WALK and CLEAR). Any source can raise any of its operations in any
  cycle.
* Allocator unit: two sessions with a window of 2 in 4 numbers, requests
  from two links and walk results of up to 2 numbers. A walk result never
  covers more numbers than granted and not yet walked.

========================== ========== ========
Run                        States     Time
========================== ========== ========
``pipeline-bank``          2,810,154  about 30 s
``pipeline-allocator``     223,498    about 2 s
========================== ========== ========

Both hold with no stall: back-to-back MERGE on one row from two links keeps
both bits (R1), a WALK after a MERGE counts its bits and a MERGE after a
WALK keeps its own, CLEAR and SET follow acceptance order, and every grant
lies in the window with the walk's add applied before or after it.

The model leaves out the crossbar's six sources (four are modelled), the
request and grant register slices and their latency, and sticky refusals,
which the message model covers.

Decisions
---------

The specification left these open. The models take the following reading,
and the RTL should do the same.

* A retry that still needs a number (an oversize MPDU returned before its
  grant) is queued behind every handed retry that has a number, and ahead of
  new entries. Otherwise a full window deadlocks (counterexample C1).
* At most one walk of a session is in flight. A trigger that arrives during
  a walk starts one more walk after it.
* The walk result is a requester in the allocator's round robin, so it waits
  a bounded time. When a request of its session wins first, the add goes
  with that grant. "In a free slot" alone lets busy links hold it back
  forever.
* The near-end walk trigger is tested at each grant.
* The builder closes an A-MPDU as soon as nothing queued can join and no
  request is outstanding. It does not wait for new descriptors.
* An oversize MPDU found by the builder becomes a RETRY slot with
  ``rty_over`` and leaves through ``rty`` like a failed one, so the builder
  never waits for ``rty``.
* A RETRY slot is never sent again by its own link. It leaves only through
  the retry queue.
* A full retry queue takes no ``rty`` entry, not even one it would drop.
* An enable writes the sequence row only after every CLEAR of the session
  has been accepted by its bank.
* A report that acknowledges nothing sends its empty update to the row that
  holds ``ws``.
* The forward compares the row with the write-data flop whether or not the
  previous operation was read two cycles before. An older value there
  equals the SRAM row.

Counterexamples
---------------

Each of these becomes a bench test. C1 was found in the model as first
written. C2 to C8 are the traces of the seeded faults that
``make model-faults`` runs.

C1. Unnumbered retry ahead of the window-start MPDU (deadlock)
  Session on links 0 and 1, window 2. An MPDU too long for link 0 is
  assigned there and returned with ``rty_over`` before it has a number. Link
  1 sends ``n`` and ``n+1``. The report acknowledges ``n+1`` and fails
  ``n``. The retry queue holds the returned MPDU (older) and ``n``, and a
  pull from link 1 hands both, oldest first. The builder requests a number
  for the returned MPDU, is refused because ``n`` holds the window, and
  closes an empty A-MPDU. This repeats, ``n`` is never resent and the window
  never moves. The test checks that ``n`` is resent and the session drains.

C2. Refusal not sticky (ordering)
  A link has two requests outstanding in a full window. The first is
  refused, a report is merged and a walk moves ``ws``, and the second is
  granted. The builder then holds a grant that follows a refusal. The test
  arranges an acknowledgment between two outstanding requests and checks
  that the second is refused.

C3. Enable without CLEAR (data, R6)
  A session reused with stale bits counts them at its first walk, and
  ``ws`` passes numbers never acknowledged. The test reuses a session after
  a partial window.

C4. OFFERED slot resent (ownership, R4)
  The builder sends a slot again while its entry waits in the top's ``rty``
  buffer, so the MPDU has two owners. The test back-pressures the retry
  queue and checks that no MPDU leaves twice.

C5. Bank without the forward (data, R1)
  Link 0 merges mask 01 and link 1 mask 10 into one row on successive read
  edges. The second reads the row before the first is written, and bit 0 is
  lost. The test sends back-to-back same-row merges from two links and
  checks ``bank_update_interval_cycles``.

C6. Forward without the row compare (data)
  Successive operations on different rows take each other's data. The test
  sends back-to-back merges from two links to different rows of one bank.

C7. The original short schedule (R1)
  With capture in the read cycle, the write-data flop has to be written on
  the next read edge, and the single port takes a read and a write on one
  edge. The bank test of C5 covers it.

C8. Allocator without the forward (data)
  Two links request numbers of one session on successive read edges. Both
  read the same ``next``, and one number is granted twice. The test sends
  simultaneous requests of two links for one session.

========================= ========== =================================================
Seeded fault              Model      Caught by
========================= ========== =================================================
refusal not sticky        messages   grant after a refusal in one A-MPDU
enable without CLEAR      messages   scoreboard holds only finished numbers
OFFERED slot resent       messages   one owner per MPDU
no forward                bank       row lost or gained an update
forward without compare   bank       WALK count differs from acceptance order
short schedule            bank       write and read on one edge
no forward                allocator  sequence row lost or gained an update
short schedule            allocator  write and read on one edge
========================= ========== =================================================

We also dropped the follow-on walk of the next row, and the message model
does not catch it. A walk that stops at a row's end has always moved
``ws``, so the window has room, and the next grant near the window's end or
the next report starts another walk. At the model's sizes the omission only
delays ``ws``, so we list no test for it.
