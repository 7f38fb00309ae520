Multi-link A-MPDU transmit engine: specification
===================================================

The engine takes MPDU descriptors for the block-ack sessions of multi-link
clients, spreads each session over one or more of the four radio links,
numbers its MPDUs from one 12-bit sequence space, builds an A-MPDU on each
link and retires MPDUs from the compressed block acks that come back. It is
one block of a quad-radio access point SoC on ASAP7, clocked at 800 MHz, with
four identical hardened link partitions (``ampdu_link``) and a top
(``ampdu_top``) that holds the state that the links share.

Ports, registers and the outcome of requests that meet on one resource are
given in the interface specification. This document gives the behaviour.
Numbers that verification needs are stated once, here or there.

Normal operation
----------------

A session is one traffic stream of one client. There are 128 sessions
(``sid`` 0 to 127). Software enables a session with its window size, its
starting sequence number and its link mask, which names one to four links,
after it has written the session's link state on each link of the mask.

1. The queue manager offers a descriptor on ``qm_desc``. The top checks it,
   asks the allocator for its sequence number, picks one link of the
   session's mask and assigns it to that link as a new slot entry. The entry
   carries its number, or none when the request was refused or the session
   still had MPDUs without a number.
2. The link keeps the entry in one of its 512 slots, queued behind the
   other entries of its session. Free slots are taken from the lowest
   numbers up. The free finder's answer is registered and leaves out the
   slot just offered, so an entry can take the second-lowest free slot, and
   on an empty link fed at the input's rate the first entry takes slot 1.
3. A link is free when it has no A-MPDU outstanding and has taken the last
   beat of its latest report. A free link first pulls the retry queue,
   which hands it the oldest failed MPDUs of one of its sessions. It then
   builds one A-MPDU of that session: the retries first, then queued
   entries of the session in arrival order. An entry without a number gets
   one from the top's allocator as it joins the A-MPDU.
4. Each MPDU leaves on the link's ``mpdu`` output as one 128-bit descriptor
   with its delimiter, padding, offset and flags.
5. The MAC transmits the A-MPDU and returns a block-ack report on the link's
   ``ba`` input. The link resolves the report, sends the acknowledged
   positions to the window scoreboard, frees acknowledged slots and marks
   the others failed. Failed MPDUs go to the top's retry queue.
6. The top advances each session's window over positions that are
   acknowledged or dropped, and grants numbers only inside the window.

Sequence numbers and windows
----------------------------

Every session has one 12-bit sequence space that all its links share. The
allocator keeps for each session the next number ``next``, the window start
``ws``, the window size ``W`` (1 to 1,024) and an enable bit. All arithmetic
on numbers is modulo 4,096.

* A request is granted when ``(next - ws) mod 4096 < W``. The grant returns
  ``next``, and ``next`` becomes ``next + 1``. Otherwise the request is
  refused, at the same latency as a grant.
* Requests come from the descriptor input and from the four links' builders.
  After refusing a request of one of them, the allocator refuses every later
  request of the same requester until one arrives marked first
  (``seq_req_first`` for a link). A builder therefore never holds a grant
  that follows a refusal, and the input never numbers a descriptor ahead of
  an earlier one that was refused.
* Numbers of one session are granted in increasing order. Numbers granted to
  one link for one A-MPDU are increasing but need not be consecutive.
* The top grants at most one number every two cycles, and one every two
  cycles while requests wait. A grant takes at most 8 cycles from the
  partition's request flop to its grant flop when no other request waits.

The window scoreboard holds 1,024 bits for each session. The bit of number
``n`` of session ``s`` lies in bank ``n[8:7]``, row ``{s, n[9]}``, bit
``n[6:0]``. A bit is set exactly once for each granted number: by the link
whose report acknowledges the MPDU, or by the retry queue when it drops the
MPDU. The allocator moves ``ws`` forward over set bits and clears them, so
that each position is clean when number ``n + 1024`` reuses it.

The allocator starts a walk of a session after each report of that session
has been merged, after each SET for it, and whenever ``next`` comes within
128 of the window's end (``(ws + W - next) mod 4096 <= 128``). A walk reads
the row that holds ``ws``, counts the consecutive set bits from ``ws[6:0]``
to the row's end, clears them and returns the count. The allocator adds the
count to ``ws``, in a free slot of its pipeline or together with the next
grant of that session. A result waits for a free slot or for an operation
on its session. It takes a slot from the grants after 32 slots when the
allocator's four result entries are all in use or a command waits for its
session. A walk that reached the row's end and did not pass
``next`` is followed by a walk of the next row. Walks never sit on the grant
path.

A-MPDU building
---------------

A link builds one A-MPDU at a time, of one session, with at most 64 MPDUs.
The session's link state on this link gives the A-MPDU length limit ``L``
(bytes, 24 bits) and the MPDU count limit ``C``. ``C`` above 64 is taken as
64, and 0 as 1.

Subframe ``i`` of an A-MPDU is a 4-byte delimiter, the MPDU of ``len_i``
bytes and ``pad_i`` padding bytes. ``pad_i = (4 - len_i mod 4) mod 4`` for
every subframe but the last, whose padding is 0. The subframe offset is
``offset_0 = 0`` and ``offset_{i+1} = offset_i + 4 + len_i + pad_i``.

* MPDU ``i`` joins the A-MPDU when ``i < C`` and ``offset_i + 4 + len_i <= L``.
  The first MPDU that does not fit closes the A-MPDU and stays queued for the
  next one, in its place.
* An MPDU with ``4 + len > L`` can never be sent on this link. A new one is
  numbered first, like any other, so that its number keeps its place in the
  session's order. The builder then returns it to the retry queue with
  ``rty_over`` set, without counting a failure, and goes on with the next
  entry. Every entry in the retry queue therefore has a number.
* Such an MPDU joins the A-MPDU only while the link's ``rty`` channel has a
  credit free for it, beyond those kept for the over-limit MPDUs already
  taken, so that the builder never waits for the retry queue. Otherwise
  the A-MPDU closes with what it holds, and the MPDU stays queued in its
  place with the number it has, if any.
* A retry keeps its sequence number and needs no grant. A new MPDU is
  requested a number only after it has been found to fit, or to be over
  the link's limit. A refusal closes the A-MPDU with what it holds, and
  the refused MPDU stays queued. An A-MPDU closed with no MPDU is not sent,
  and the link is free again.
* A request of a disabled session is answered with a discard. The builder
  frees the MPDU's slot without sending it and goes on with the next entry.
* A link keeps at most two number requests outstanding.

The descriptor of each MPDU carries the delimiter, the number, the session,
the buffer handle, the padding, ``first`` on MPDU 0, ``last`` on the final
MPDU, ``retry`` when the retry count is not zero, the retry count, the index
``i`` and ``offset_i``. MPDUs of one A-MPDU leave in index order, and no MPDU
of another A-MPDU comes between them. The gap between two of them is not
fixed, and ``mpduK_valid`` can be low for any number of cycles within an
A-MPDU.

Delimiter
---------

The delimiter follows the A-MPDU subframe format of IEEE Std 802.11-2020,
subclause 9.7.1 (A-MPDU format), for VHT, HE and EHT PPDUs. Bit ``Bk`` of the
delimiter is bit ``k`` of ``mpdu_data``.

============ ======== ==================================================
Bits         Field    Value
============ ======== ==================================================
B0           EOF      1 when the A-MPDU holds exactly one MPDU, else 0
B1           Reserved 0
B2-B3        Length   MPDU length bits 13 and 12
B4-B15       Length   MPDU length bits 11 to 0
B16-B23      CRC      CRC-8 of B0 to B15
B24-B31      Sig.     0x4E
============ ======== ==================================================

The CRC is the one of IEEE Std 802.11-2020, 19.3.9.4.4 (CRC calculation for
HT-SIG): generator ``x^8 + x^2 + x + 1``, the register preset to all ones,
bits B0 to B15 shifted in with B0 first, and the register's complement sent
with its highest bit in B16. Examples of the whole delimiter: length 0 with
EOF 0 gives 0x4E140000, length 1,500 with EOF 0 gives 0x4E1C5DC0, length
100 with EOF 1 gives 0x4EC90641, and length 11,454 with EOF 0 gives
0x4EC4CBE8.

Block-ack reports and resolution
--------------------------------

A report is one header beat followed by 1, 4, 8 or 16 bitmap beats of 64
bits, for bitmaps of 64, 256, 512 or 1,024 bits. ``ba_last`` marks its final
beat. A report of type "no block ack" is the header alone, with ``ba_last``
set on it. Bitmap bit ``j`` acknowledges number ``SSN + j``, and bit ``j``
lies in beat ``j / 64`` at position ``j mod 64``.

A link's A-MPDU is outstanding from the cycle in which its last MPDU is
accepted on ``mpdu`` until its report has been resolved.

* An MPDU of the outstanding A-MPDU with number ``n`` is acknowledged when
  ``(n - SSN) mod 4096`` is below the bitmap size and its bit is set.
* "No block ack" fails every MPDU of the A-MPDU.
* A report for another session, or one that arrives while no A-MPDU is
  outstanding, is consumed, dropped and counted in the link's report drop
  count.
* A report whose ``ba_last`` comes before its size's beat count has ended
  treats the missing bits as zero. Beats after the size's count are consumed
  and ignored until ``ba_last``.

The resolver keeps a map of the numbers that the outstanding A-MPDU carries,
aligned to the 128-bit scoreboard rows, and resolves ``BA_BITS_PER_CYCLE``
bitmap bits each cycle (64 in this design). It sends the acknowledged
positions as row updates (MERGE) with a 128-bit mask, for rows in which it
has at least one acknowledged MPDU, and marks the last update of the report
with ``sb_last``. A report that acknowledges nothing still sends one update,
with an empty mask and ``sb_last`` set, to any row of the session. Acknowledged MPDUs that another link
sent are not set.

Resolution time is counted from the report's first beat accepted on ``ba``
to its last row update accepted by its bank. With 64 bits a cycle it is at
most 26 cycles for a 1,024-bit report whose beats come back to back, also
when every link of one session reports in the same cycle. Cycles in which
the MAC holds a beat back add to it.

Resolution can end before ``ba_last`` when the numbers of the A-MPDU all lie
in the early beats of a long report. Its failed MPDUs can then go to the
retry queue and leave on another link while the later beats still arrive.
The link consumes those beats and ignores them, and it is free only once the
report has been resolved and its ``ba_last`` has been taken.

Acknowledged slots are freed. Failed slots stay in state RETRY with their
entry, so that resolution never waits for the retry queue. A RETRY slot is
never sent again by its own link. It leaves only through the retry queue. The link offers
RETRY slots to the top one at a time through its ``rty`` register, with the
retry count raised by one. A slot loaded into ``rty`` is OFFERED: it is never
sent again by its link, and it is freed when the top takes it (the credit
returns). The link accepts the next report only when the previous one has
been resolved.

A slot that the builder frees without sending its entry (an entry over the
link's limit once the top has taken it, or an entry discarded at its number
request) is not given to a new entry while an A-MPDU is being built, from
its first entry until its close has written the session's new queue head,
because the close reads that head from the last consumed slot. Between
A-MPDUs such a slot is free like any other, and ``free_slots`` always
counts it.

Retry queue
-----------

The retry queue holds up to 256 failed MPDUs of all links in one 256x64
SRAM, oldest first.

* An entry whose retry count is at least ``RETRY_LIMIT`` is dropped. Its
  scoreboard bit is set (SET) and ``RETRY_DROPS`` counts it.
* An entry with ``rty_over`` gets the sending link added to its exclusion
  mask. When the exclusion mask covers every link of the session's mask, the
  entry is dropped with a SET and counted in ``OVERSIZE_DROPS``.
* An entry of a disabled session (an empty link mask) is dropped with a SET
  and counted in ``RETRY_DROPS``, when it arrives or when a pull's scan
  passes it, also when it has ``rty_over``.
* A pull from link ``k`` takes the oldest entry whose session includes link
  ``k`` and does not exclude it. That entry fixes the session, whether or
  not it has a number. The queue then hands link ``k`` every such entry of
  the session, up to 64 and up to the link's room, and ends with an END
  entry that names the session and the count. A link's room is its free
  slots less the entries on their way to it, as the top counts them while
  the pull waits, so an answer always finds its slots. An entry is on its
  way from the cycle the top sends it until the link's free-slot count that
  the top reads has taken it into account. When no entry
  qualifies or the link has no room, the END carries a count of 0. One pull
  is served at a time, in arrival order.
* A link that receives an END with a count of 0 builds from its own queue
  (round robin over its sessions with queued entries). With nothing queued
  it pulls again after 16 cycles, so that retries never wait on an idle
  link.
* The queue keeps a place for a link for each entry that it hands to that
  link while the link's room is 80 or less. The next ``rty`` entry taken
  from that link uses such a place, whether it is stored or dropped. Places
  kept beyond 72 less the link's room are given back.
* The queue counts as taken its stored entries, the places that its oldest
  entry has not yet passed, and the places kept for links. It takes an
  ``rty`` entry from a link that has a place kept, and from any link while
  fewer than 256 places are taken. Otherwise the top stops taking that
  link's ``rty`` entries, and the link holds its RETRY slots while its
  resolution goes on.
* While 256 places are taken, an entry that would keep a place is handed
  out only when no stored entry is older, so that handing it out frees a
  place. Otherwise the scan passes it, and the END carries the count of the
  entries handed so far, which may be 0.

Retries handed to a link that do not fit in its A-MPDU stay queued at the
head of that session's queue in the link, ahead of new entries.

Descriptor input and steering
-----------------------------

The top takes at most one descriptor a cycle, and over time no more than
the allocator grants, one every two cycles. A descriptor is dropped, and
counted in ``DESC_DROPS``, when its session is not enabled or its length is
0 or above 11,454 bytes. Otherwise it goes to
the link of the session's mask that reports the most free slots, the lowest
link number on a tie, among links with more than 64 free slots after the
assignments still in flight to them. When no link of the mask has that room,
the descriptor waits and holds those behind it. Descriptors of one session
reach their link, and leave it, in arrival order, except where a refusal or
a limit keeps one queued while retries pass.

Numbers of one session follow the arrival order of its descriptors, because
the receiver delivers MPDUs in sequence order. The input therefore asks for
each descriptor's number in arrival order, before steering it, and a
numbered descriptor can go to any link of its session. A descriptor whose
request was refused enters its link without a number and is numbered when
that link builds. Such a descriptor must not be passed by a later one, so
the top keeps, for each session, the count of its MPDUs that are in a link,
or on their way there, without a number, and the link that holds them.
While the count is not zero, or a descriptor of the session without a
number still waits at the input, the input asks for no number for the
session's descriptors. Such a descriptor goes to the link that holds the
session's unnumbered MPDUs and waits for its room. If the count is zero when
its turn comes, it is steered as above, and its link becomes the one that
holds them. The count falls with each grant or discard answered to a link.
Once it is zero and no unnumbered descriptor of the session waits at the
input, the session's descriptors are numbered at the input and steered as
above again.

The input keeps up to four requests outstanding, and its descriptors wait
for their answers in arrival order. After a refusal it lets the requests
already on their way come back before it sends the next one, marked first.
A request of the input that meets a disabled session is answered with a
discard, and the descriptor is dropped.

A link's room and the places that the retry queue keeps for it always add
up to 64 or more, because new entries go to a link only while it has more
than 64 free slots and each retry handed to a link with little room keeps
a place (section Retry queue). A link without a free slot can therefore
always return its failed MPDUs, and a link with room takes retries at its
next pull, so the links and the retry queue never wait on each other. Once
the MAC acknowledges everything, every MPDU is sent and acknowledged or
dropped at its retry limit.

Scoreboard banks and the allocator pipeline
-------------------------------------------

A bank accepts four operations through the crossbar, which arbitrates each
bank in every second cycle, banks 0 and 2 in one phase and banks 1 and 3 in
the other, so that a link's updates to consecutive rows, which lie
in consecutive banks, can leave in consecutive cycles. Row updates of the links go first, round robin
among the links whose oldest update names a row of the bank. Every other link
whose oldest update names the same row is accepted in the same cycle, and the
bank takes one MERGE with the OR of their masks. The allocator and the retry
queue take their turn, round robin between them, in a cycle in which no link
update waits for the bank.

========= ===================================================================
Operation Effect
========= ===================================================================
MERGE     ORs a 128-bit mask into a row
SET       ORs one bit into a row (a dropped MPDU)
WALK      counts consecutive set bits of a row from a start bit, clears them,
          returns the count
CLEAR     writes a zero row
========= ===================================================================

The SRAM is single-ported. Each bank reads in the cycles after its
acceptance cycles and writes in the others. An operation is read in cycle t, its data is captured at t+1, the merged row is
registered in the write-data flop at t+2 and written at t+3. The next
operation is read at t+2, before that write, so when both name the same row
its merge selects the write-data flop in place of its captured data. The
merge is exactly one cycle, from the capture flop to the write-data flop.
Back-to-back updates to one row from different links never stall, and each
bank takes one operation every two cycles. The allocator runs the same
pipeline on its 128x64 sequence SRAM, with the same forward between
successive operations on one session.

Session enable and disable
--------------------------

Writing ``SESS_CMD`` with the enable bit set clears the session's eight
scoreboard rows, writes its sequence row (``next`` and ``ws`` set to the
start number, the window size, enable set) and then sets its link mask. The
APB access completes after all three.

Disable clears the link mask and the enable bit. The session then drains
on its own:

* its descriptors are dropped at the input and counted in ``DESC_DROPS``;
* its MPDUs that have no number yet are discarded at their next number
  request, at the input or in a link, dropped unsent and counted in
  ``DESC_DROPS``;
* its entries in the retry queue are dropped with a SET;
* its numbered MPDUs in the links are sent, acknowledged, failed and
  dropped as before, so that its window start reaches ``next``.

A session is busy while it has a descriptor at the input, an MPDU without a
number in a link or on its way there, or while ``(next - ws) mod 4096`` is
not zero. A descriptor is at the input from the cycle it is taken on
``qm_desc`` until it is dropped or steered to a link, also while it waits
in the port registers behind a full buffer. A descriptor whose number
request is still in flight therefore keeps the session busy, so that its
answer can never fall into the next use of the session, and a descriptor
taken while the session is disabled and no enable is in flight is always
dropped. The busy bit of
``SESS_STATUS`` shows it. An enable of a session that is enabled or busy is
refused: the access completes with ``apb_pslverr`` and changes nothing. So
no report, retry or drop of a previous use of the session can reach the
scoreboard rows of the next one.

Resets and clocks
-----------------

The core clock ``clk`` runs at 800 MHz (1.25 ns) in the functional mode and
at 100 MHz in scan shift. The APB clock ``pclk`` runs at 100 MHz and is
asynchronous to ``clk``. Both clocks must run while a reset is asserted,
because every flip-flop resets synchronously.

``rst_n`` and ``presetn`` are asynchronous, active low. Each passes a
two-stage synchronizer in its own domain and another into the other domain.
A reset of one domain alone is legal. ``rst_n`` must stay low for at least
two ``clk`` cycles and ``presetn`` for at least two ``pclk`` cycles.

A core reset can be shorter than one ``pclk`` period, so the ``pclk``
synchronizer alone may miss it. The core half of the crossing therefore
answers every request that it sees while the core is in reset or sweeping
with an error, at once and without acting on it, and it holds
``STATUS.CORE_RESET`` until its sweep ends. An access that the core half had
not answered when the reset reached it completes with ``apb_pslverr``. An
answer that was already sent keeps its data and error bit, because the
``pclk`` half may be sampling them, so that access completes as answered. No
request from before the reset is carried out after it, and both halves are
idle when the sweep ends.

============== ============================================= ===============================================
Reset          What it clears                                What the other domain sees
============== ============================================= ===============================================
``rst_n``      every core register and link partition,       core registers answer with ``pslverr`` at once
               then a sweep clears all 1,024 bank rows and   until the sweep ends (``STATUS.CORE_RESET``);
               all 128 sequence rows. The ports open 262     pclk registers keep their values
               ``clk`` cycles after ``rst_n`` rises.
``presetn``    APB registers, interrupt status and enables,  traffic goes on; a core access in flight
               the APB half of every crossing                completes in the core and its answer is dropped
============== ============================================= ===============================================

``qm_desc_ready``, every ``baK_ready`` and every ``mpduK_valid`` are low
from at most 6 ``clk`` cycles after ``rst_n`` falls until the sweep ends. No
APB access completes from 3 ``pclk`` cycles after ``presetn`` falls until it
rises. A transfer on these ports before then is served by logic that is not
yet in reset.

Link state is not cleared by a reset. Every session is disabled after a core
reset, so software writes link state and enables sessions again. Either
reset returns both halves of every crossing to idle. An access in the first
``pclk`` cycle after ``presetn`` rises is served normally, and a core access
issued in the first cycle after the sweep ends is served normally.

Scan
----

The functional RTL holds the scan ports, with ``scan_out`` driven low. Scan
flip-flops and chains are added after the floorplan: four chains in each
partition and four at the top (three in ``clk``, one in ``pclk``), twenty
in all. The shift mode holds ``test_mode`` and ``scan_en`` at 1. Clock gates
take ``scan_en`` on their test enable.

Floorplan and clocking
----------------------

The four partitions sit in a row on the south edge of the top, link 0 at
the west, each under its own link's pins, with channels of 10 um. Each
partition holds its three SRAMs in a column on its west edge with their
pins facing the logic. A north strip of 108 um holds the four
scoreboard banks upright in two facing pairs (MY west, R0 east), each pair
over the channel between two partitions, with the merge stages and hold
buffers in the 20 um between their pins. The sequence and retry SRAMs stand
back to back in the middle of the strip. The plan's first arrangement, with
the banks turned R90 along the strip's north edge, left every bank pin
without router access (see the runs record of the bank pin trial), so the
plan's fallback is used. APB, clocks and resets enter on the west edge, and
the scan ports on the north edge. Partitions route on M1 to M6 and the top
on M1 to M7. M8 and M9 carry power only.

The outline is fixed: the partition die is 120.528 x 156.600 um (core
118.368 x 154.440 um, 54% used after routing) and the top die 540.000 x
270.000 um. The plan derives both from the routed area of the frozen RTL.

The top's clock tree drives each partition's clock pin early by the
insertion delay of the partition's port registers, so that the port
registers on both sides of the boundary see about the same clock arrival,
within the 30 ps to which each level builds its own tree. SRAM clock pins
hang on the register tree.

Limits and throughput
---------------------

======================================= =========================== ========================================
Figure                                  Definition                  Target
======================================= =========================== ========================================
``grant_interval_cycles``               ``PERF_GRANT_BUSY`` /       at most 2.0 without core register
                                        ``PERF_ANSWERS``            accesses. Each allocator slot that an
                                                                    access takes adds up to 2 cycles to
                                                                    ``PERF_GRANT_BUSY``.
``grant_latency_cycles``                ``PERF_GRANT_LAT_MAX``      at most 8
                                        (uncontended grants)
``bank_update_interval_cycles``         ``PERF_BANK_BUSY`` /        at most 2.0
                                        ``PERF_BANK_OPS``
``ba_resolve_cycles``                   ``PERF_BA_RESOLVE_MAX``     at most 26
======================================= =========================== ========================================

A ``SESS_STATUS`` read or a ``SESS_CMD`` disable makes one operation at the
allocator, and an enable makes two. While requests wait, each operation
takes a slot from them after 32 slots, as does a walk result that the
command waits for (section Sequence numbers and windows). One slot is the
cycle of the allocator, so this is the stall of one cycle of the unit served
that the interface specification allows (section Where requests meet).
Other core register accesses do not reach the allocator.

The figures scale with ``BA_BITS_PER_CYCLE`` only in ``ba_resolve_cycles``,
whose bitmap part takes ``1024 / BA_BITS_PER_CYCLE`` cycles.
