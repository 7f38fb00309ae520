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
outstanding and its resolver. The top has the descriptor input, the
allocator with sticky refusals for the input and for each link, the walk,
the scoreboard rows of the session, the retry queue and its pull server.
The MAC answers an outstanding A-MPDU with any bitmap, a short bitmap or no
block ack.

Descriptors arrive at the input in order, and any of them may be too long
for link 0. The input holds two and asks the allocator for each one's
number as it arrives, so two requests can be in flight. Requests of one
requester are answered in order, while the input and the links are answered
in any order among them. A granted descriptor goes to either link with room
beyond the reserve. A refused one goes without a number to the home link.
When no link holds an unnumbered MPDU, it is steered as a numbered one and
its link becomes the home link. The model keeps one count for the
unnumbered MPDUs at the input and in the home link, where the specification
keeps the two apart. While the count is not zero, new descriptors ask for
no number and follow them to the home link. The count falls at each grant
and each discard answered to a link. After a refusal the input takes no
descriptor until its requests in flight have been answered, and then marks
its next request first.

The builder asks for a number for an unnumbered entry that is over its
link's limit as for any other. On the grant it returns the entry with
``rty_over``, so every entry that leaves for the retry queue has a number.

The session can be disabled at any point. The allocator then answers
discards, except to a requester still owed refusals. A discarded descriptor
at the input is dropped, and a discarded entry in a link is freed unsent.
The retry queue drops entries of the session with a SET as they arrive and
whenever a pull's scan passes them, which the model allows at any time.
Numbered MPDUs in the links are sent and resolved as before, and walks go
on. The session is enabled again only when it is not busy, that is when no
descriptor waits at the input, the count is zero and ``ws = next``. The
enable clears the rows and writes the sequence row with any start number.
Every MPDU still in circulation at the enable is marked as belonging to the
old use.

A message that the receiving state does not expect stops the run: a grant
with no request outstanding, a grant after a refusal in one A-MPDU, a retry
or END for a link that has not pulled, an END whose count differs from the
retries handed, and an rty credit with no OFFERED slot. So does a grant to
an MPDU while an earlier arrival has no number, and a number or a bit taken
by an MPDU of the old use.

We check:

* Ownership. No MPDU is held in two places, and no number by two MPDUs
  (R4). OFFERED slots do not count, because their entries sit in the top's
  buffer.
* Data. A scoreboard bit is set only for a number inside the window whose
  MPDU is finished, never twice, and a walk counts only bits set for the
  number it passes (R6). No MPDU of an old use takes a number or sets a bit
  in the new one.
* Window. ``next - ws`` never exceeds ``W``, and every number in use lies
  inside the window.
* Order. Numbers granted into one A-MPDU increase. For every two numbered
  MPDUs in circulation, the one that arrived first is closer to ``ws``.
  Every number lies in the window, which is smaller than half the sequence
  space, so the distance from ``ws`` orders them.
* Unnumbered MPDUs. Every entry on its way to or in the retry queue has a
  number. The count equals the unnumbered MPDUs at the input and in the
  links, all of those in links are in the home link, and there is a home
  link exactly when a link holds one.
* Deadlock. From every state there is a way to finish every MPDU with
  ``ws = next``, with the session enabled or disabled (R2, R10). A state
  with no enabled rule also fails.

An arrival order is kept for the MPDUs in circulation only. It is renumbered
whenever one finishes, so that it adds no states of its own.

============================= ============================================
Size                          Value
============================= ============================================
Links, sessions               2, 1
Window, sequence space        2 in 4 numbers, so every position is reused
Scoreboard                    2 rows of 2 bits
MPDUs in circulation          3, reused once finished
Input                         2 descriptors, 2 requests in flight
Count limit ``C``             2
Slots per link                3 (reserve 1, so a pull hands at most 1)
Retry queue, retry limit      2, 2
rty buffer                    1 entry
Start number                  any of the 4
============================= ============================================

The retry queue answers a pull with no more entries than the link's free
slots, and keeps places for a link that has fewer free slots than the
reserve: as many as it falls short. An entry from that link uses one of
them, and any other entry needs a place that is neither taken nor kept.
An invariant checks that the places taken and kept fit in the queue. The
design counts the places it keeps as entries are handed out and returned;
the model derives them from the link's free slots, and leaves out the
holes that a hand-out leaves behind the oldest entry, the thresholds of 80
and 72 and the lag of the room count.

The run explores 2,574,019 states in 158 s, most of it spent on the
liveness proof, and compiling the verifier takes about a minute more.
A second run, ``messages-full``, gives each link two slots and the retry
queue one place, with no disable, so that a link and the queue can both
fill and no disable frees them. It explores 658,922 states in 36 s.
Without disable (``DISABLE`` 0) it explores 1,131,908 states in about a
minute. The run time varies by a third on the shared machine, so the run is
within a factor of two of the five-minute limit. A larger input or a second
session would need the limit raised or the model cut down.

The model leaves out, to stay small:

* The assignment buffer. Entries reach the link as they are sent.
* A deeper input. The design keeps four requests in flight. Two are the
  fewest at which a refusal can meet a later request.
* Other sessions. A refusal of the input also refuses its later requests
  for other sessions, which one session cannot show.
* The choice among links with room. Any link with room beyond the reserve
  may take a numbered descriptor, not only the one with the most free
  slots.
* The timing of MERGE and WALK at the banks. The updates of a report are
  merged as it is resolved, and a walk is one step from its read to the add
  to ``ws``. The pipeline model covers that timing.
* Pulls by an idle link that cannot find anything, which return END 0 and
  change nothing.
* Byte lengths (only the count limit and the oversize case), descriptor
  drops at the input check, resets, APB, reports for another session and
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

* A retry that still needs a number is queued behind every handed retry
  that has a number, and ahead of new entries. Otherwise a full window
  deadlocks (counterexample C1). Since an oversize MPDU is numbered before
  it is returned, no such retry arises, and the rule matters only when that
  numbering fails.
* A descriptor that passed the input check before a disable is steered with
  the link mask it was checked with, so a numbered one still reaches a link.
* A requester still owed refusals is refused rather than discarded by a
  disabled session, as the allocator does it, because its builder has let go
  of the refused entry's followers.
* At most one walk of a session is in flight. A trigger that arrives during
  a walk starts one more walk after it.
* The walk result is a requester in the allocator's round robin, so it waits
  a bounded time. When a request of its session wins first, the add goes
  with that grant. "In a free slot" alone lets busy links hold it back
  forever.
* The near-end walk trigger is tested at each grant.
* The builder closes an A-MPDU as soon as nothing queued can join and no
  request is outstanding. It does not wait for new descriptors.
* The builder never waits for ``rty``. In the model an oversize MPDU found
  by the builder becomes a RETRY slot with ``rty_over`` and leaves through
  ``rty`` like a failed one. The RTL reaches the same end another way: the
  MPDU joins only with a credit of the ``rty`` channel free for it, and
  otherwise closes the A-MPDU and stays queued (specification, section
  A-MPDU building).
* A RETRY slot is never sent again by its own link. It leaves only through
  the retry queue.
* A retry queue with no place free or kept for the link takes no ``rty``
  entry from it, not even one it would drop.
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
written. C2 to C13 are the traces of the seeded faults that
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

C9. Input numbers while the count is not zero (order)
  Window 2. Two descriptors take ``n`` and ``n+1``, and the window is full.
  Descriptor C is refused and counted. A report acknowledges ``n`` and a
  walk moves ``ws``. Descriptor D arrives, and the
  input asks for its number although the count is 1. The request is marked
  first and is granted ``n+2``, so D is numbered ahead of C. The test
  refuses one descriptor and frees the window while the next arrives.

C10. Input refusal not sticky (order)
  Window 2 and full, with ``n`` already acknowledged. Descriptors C and D
  have their requests in flight. C is refused, a walk moves ``ws``, and D
  is granted ahead of C.
  The test arranges an acknowledgment between two outstanding input
  requests and checks that the second is refused.

C11. Over-limit MPDU returned unnumbered (order)
  A refused descriptor too long for its home link reaches that link
  unnumbered. The builder returns it with ``rty_over`` and no number, so a
  retry without a number enters the retry queue and can later be numbered
  on the other link after newer descriptors. The test sends an over-limit
  MPDU to a full window and checks that it has a number in the retry queue.

C12. Input request marked first while earlier ones are in flight (order)
  The trace of finding F1. The test refuses one input request while the
  next is in flight, frees the window and sends a third descriptor.

C13. Busy bit without the input (data)
  The trace of finding F2. The test disables a session while a descriptor
  waits for its number and checks that an enable is refused until the
  answer has come back.

========================= ========== =================================================
Seeded fault              Model      Caught by
========================= ========== =================================================
refusal not sticky        messages   grant after a refusal in one A-MPDU
enable without CLEAR      messages   scoreboard holds only finished numbers
OFFERED slot resent       messages   one owner per MPDU
input ignores the count   messages   number granted ahead of an earlier descriptor
input refusal not sticky  messages   number granted ahead of an earlier descriptor
over-limit unnumbered     messages   every retry has a number
input does not drain      messages   number granted ahead of an earlier descriptor
busy ignores the input    messages   MPDU of an earlier use numbered in the new one
no places kept for links  messages   deadlock (run ``messages-full``)
no forward                bank       row lost or gained an update
forward without compare   bank       WALK count differs from acceptance order
short schedule            bank       write and read on one edge
no forward                allocator  sequence row lost or gained an update
short schedule            allocator  write and read on one edge
========================= ========== =================================================

A run stops at the first violation that one of its four threads reaches,
so the bank's first two faults are each caught by either of the bank's
first two checks from one run to the next.

We also dropped the follow-on walk of the next row, and the message model
does not catch it. A walk that stops at a row's end has always moved
``ws``, so the window has room, and the next grant near the window's end or
the next report starts another walk. At the model's sizes the omission only
delays ``ws``, so we list no test for it.

Findings
--------

Both were found with no fault seeded, against earlier texts of the
specification. F1 came from a text that did not say when the input may send
its first-marked request, and F2 from one whose busy bit left out
descriptors at the input. The specification now has the input wait for its
requests in flight after a refusal, and keeps a session busy while a
descriptor waits at the input. The model follows both, and
``FAULT_INPUT_NO_DRAIN`` and ``FAULT_BUSY_IGNORES_INPUT`` bring the traces
back (C12 and C13).

F1. First-marked input request ahead of its own refusal (order)
  Fault ``FAULT_INPUT_NO_DRAIN``, window 2.

  1. Numbers ``n`` and ``n+1`` are granted to earlier descriptors and
     acknowledged, but no walk has run, so the window is full.
  2. Descriptors A and B have their number requests in flight, and neither
     is marked first.
  3. A is refused. The input is now owed refusals, the count becomes 1 and
     the input will mark its next request first. A goes to link 0, which
     becomes the home link.
  4. A walk moves ``ws`` past ``n+1``, and the window has room.
  5. Link 0 builds, asks for A's number and is granted ``n+2``. The count
     falls to 0.
  6. Descriptor C arrives. The count is 0, so the input asks for its number,
     marked first, while B's request is still in flight.
  7. B's request is refused, because the input is still owed refusals. B is
     counted and waits for the home link.
  8. C's request clears the refusals and is granted ``n+3``. C holds a
     number while B, which arrived before it, has none, and B will be
     numbered after C.

  The count covers refused descriptors only, and a request in flight is
  not refused until it is answered. When the input takes no descriptor
  after a refusal until its requests in flight are answered, C's request
  follows B's answer, finds the count at 1 and is not made.

F2. Input request in flight across a disable and an enable (data)
  Fault ``FAULT_BUSY_IGNORES_INPUT``, window 2.

  1. The session is enabled. Descriptor A arrives, and the input asks for
     its number.
  2. The session is disabled before the answer.
  3. The count is 0 and ``ws = next``, so the session is not busy, and an
     enable is accepted. The rows are cleared and the sequence row is
     written.
  4. A's request is answered in the new use and granted its first number.
     A was accepted in the old use, yet it takes a number and, once
     acknowledged, a scoreboard bit of the new one.

  The busy bit then counted MPDUs without a number in a link or on their
  way there, and the count did not include a descriptor whose request was
  in flight. The discard that the input gets from a disabled session does
  not help, because the request meets the session after the enable. In the
  RTL the disable, the status read and the enable pass through APB and the
  clock crossing, which may take longer than any answer, but the model has
  no timing to show it.
