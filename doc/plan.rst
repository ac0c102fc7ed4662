Highworth-L1 design specification
=================================

Highworth-L1 is the L1 data cache of one GPU compute unit. It takes two
64-byte requests per cycle from the coalescer, looks them up in eight
line-interleaved banks of 32 KB, and returns sectors to the register file on
two response ports. Stores write through to the memory fabric. Each line
records whether this compute unit wrote it and at what scope, so that an
agent- or system-scope acquire keeps what was written here and drops the rest.
The cache is built in ASAP7 for 833 ps (1.2 GHz) at the SS corner, as the top
level ``highworth_l1`` and eight copies of the hardened bank ``l1_bank``.

The ports, operations, configuration registers and the outcome wherever two
requests meet are specified in *Highworth-L1 interface*, and are not repeated
here.

Figures marked as estimates rest on the typical-only Liberty views of the
SRAMs, on an ideal clock, or on a guessed activity. Each measured figure names
the run or flow stage that gave it.

.. list-table:: Names
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``highworth_l1``
   * - Bank partition
     - ``l1_bank``, instances ``u_bank0`` to ``u_bank7``
   * - Clock
     - ``clk``, the only clock domain
   * - Reset
     - ``rst_n``, active low
   * - Modes
     - ``func`` (0.833 ns) and ``shift`` (scan shift, 10 ns, same clock pin)
   * - Sizing parameter
     - ``BANKS``, 8. The package and the bank also take 4, but the top is written for 8 only
   * - Data macro
     - ``fakeram_256x128``, 8 per bank, 64 in all
   * - Tag macro
     - ``fakeregfile_64x64`` (one read and one write port), 4 per bank, 32 in all

Structure
---------

Requests enter the west strip. Each port has a port register with a skid
entry, so that ``reqp_ready`` comes from a flip-flop. The arbiter decodes the
bank from the address, picks between the two ports for each bank by a round
robin kept per bank, and sends a request east only when its bank holds an input
credit. Configuration packets, requests that get a request error and
workgroup-scope acquires are answered in the west strip from a local response
source, and never reach a bank.

The spine runs east between the two rows of banks. Each column has a request
station, which registers both ports' request buses and the grant of each of its
two banks, with a port select beside each bank. A bank station per column
carries the bank resets, the credit, done and ECC pulses, ``fab_ack`` and the
injection fields, and a fill station taps the fill bus. Each bank's responses
and fabric requests come back into a response buffer and a fabric buffer at its
column. Responses run west on two response lanes, one per port, into the
response port registers. Fabric requests run east on one fabric lane into the
fabric output register. Each lane is a chain of links, one per column. The east
strip also holds the 8-slot fill buffer of all banks, whose dispatch register
drives the fill bus.

Every bank is the same ``l1_bank``. An access enters the bank's input queue,
passes the tag pipeline and the data array, and leaves through the bank's
output queues as a response, a fabric request or both. Fills enter through a
separate fill queue and take priority into the tag pipeline.

.. list-table:: Units
   :header-rows: 1

   * - Level
     - Module, instances
     - Contents
   * - top
     - ``request_port``, ``u_port0`` and ``u_port1``
     - port register and skid entry, ready from a flip-flop
   * - top
     - ``request_arbiter``
     - bank decode, per-bank round robin, input credits, acquire barrier, one local response source per port
   * - top
     - ``config_decoder``
     - ``ID``, ``ECC_COUNT`` and ``ECC_INJECT``
   * - top
     - ``reset_sync``, ``u_reset_sync`` (west) and ``u_fabric_reset_sync`` (east)
     - reset synchronisers
   * - top
     - ``request_station``, one per column
     - both port buses, a grant per bank, the port select of each bank
   * - top
     - ``bank_station``, one per column
     - bank reset, pulses in and out, ``fab_ack``, injection fields
   * - top
     - ``fill_station``, one per column
     - the tapped fill bus
   * - top
     - ``credit_buffer``, two per bank
     - response buffer (3 entries of 523 bits), fabric buffer (2 entries of 623 bits)
   * - top
     - ``lane_link``, 17
     - one link per lane at each column, and the links of the group registers and local sources
   * - top
     - ``select_register``
     - east-group register of each response lane, west-group register and fabric output register of the fabric lane, each with a skid entry
   * - top
     - ``response_port``, one per port
     - west round robin and the ``rspp_*`` register
   * - top
     - ``fill_buffer``
     - 8 slots, dispatch register, fill credits per bank, fabric credits
   * - bank
     - ``bank_request_queue``
     - input register and 4 entries, in-order issue, entries kept until the access retires
   * - bank
     - ``bank_fill_queue``
     - fill input register and 2 entries
   * - bank
     - ``bank_tag_pipeline``
     - issue, set interlock, compare, ECC, tag write, completion, with ``bank_scanner`` for the reset initialisation and the acquire scan
   * - bank
     - ``bank_tag_array``
     - 4 tag macros behind wrappers, error injection on the write data
   * - bank
     - ``bank_data_array``
     - 8 data macros behind wrappers, store merge, read select
   * - bank
     - ``bank_fill_tracker``
     - 32 entries with stale and no-install marks, address match for stores
   * - bank
     - ``bank_replacement``
     - tree pseudo-LRU, 3 bits per set in flip-flops
   * - bank
     - ``bank_response_queue``
     - response queue (2), store acknowledgement queue (8), response output register
   * - bank
     - ``bank_fabric_queue``
     - fabric queue (2), fabric output register

Synthesis keeps ``l1_bank`` as a block and ``lane_link`` as hierarchy, and may
flatten the rest. Flattened links would let synthesis rebuild each lane as a
tree at its register, which brings every buffer head back to one place (R3-5).

Every bank input is registered at the bank's edge, and every output leaves from
a flip-flop. The top registers the request and fill buses once per column and
each bank's outputs in its buffers or stations, and flow control across the
boundary uses credit pulses, so no combinational path crosses a bank boundary.
The only logic between a bank pin and its register is the clock-gate enable
from ``req_valid`` and ``fill_valid``.

Addresses and storage
---------------------

A line is 128 bytes in two 64-byte sectors, and every access is one aligned
sector with a byte mask. Banks are interleaved by line.

.. list-table:: Address fields
   :header-rows: 1

   * - Field
     - 8 banks
     - 4 banks
   * - Byte in sector
     - [5:0]
     - [5:0]
   * - Sector
     - [6]
     - [6]
   * - Bank
     - [9:7]
     - [8:7]
   * - Set
     - [15:10]
     - [14:9]
   * - Tag
     - [47:16], 32 bits
     - [47:15], 33 bits

Each bank holds 64 sets of 4 ways. The data macros are addressed by
``{set, way}``. Macro m (0 to 3) holds bytes 16m to 16m+15 of sector 0, and
macro m+4 holds the same bytes of sector 1, so one access enables four macros.
Macros m and m+4 share their write data, and the read select picks between
them. The macros have no write mask. A store writes its whole 16-byte words
directly, and a partly enabled word is read, merged and written back in the
next cycle (store merge). Words with an empty mask are neither read nor
written.

Each way has its own tag macro, addressed by set, which holds one 64-bit tag
word per set. The fields are listed in *Highworth-L1 interface*, section Tag
word. The check bits are a Hsiao SECDED code, 7 bits over the 40 payload bits
[39:0], whose columns are the 35 of weight 3 and five of weight 5. The code is
linear, so the all-zero word is a code word and serves as the invalid word.
The tag update changes only the field bits of a word, and their check bits
follow from the change alone. The new word of each way follows from the
operation in the tag stage, so the compare and the ECC check reach only the
write enables.

A fill chooses its way by the rule in *Highworth-L1 interface*, section
Replacement. The three pseudo-LRU bits of each set are flip-flops, cleared by
reset, and load hits, store hits and fills that write a way update them. The
victim is read in the tag stage, where the update of the access one stage
ahead is not yet seen. This changes only which way is replaced. A way whose
word reads with a double error counts as having no valid sector.

The macros sit behind wrappers whose simulation models are our own, written
from the Liberty pins. A write replaces the word, and a read in the cycle of a
write to the same address returns the old word. The platform models differ on
both counts (DR-08).

Pipeline
--------

Edges are counted from the edge that accepts the request (edge 0).

.. list-table:: Load hit
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - 0
     - west strip
     - request accepted into the port register or its skid entry, then bank decode, credit check and round robin
   * - 1
     - spine, bank's column
     - request station and the bank's grant
   * - 2
     - bank
     - input register, after the port select
   * - 3
     - bank
     - tag macros read, then the tag stage (stage 1)
   * - 4
     - bank
     - data macros read and the tag word written, then stage 2
   * - 5
     - bank
     - response output register
   * - 6
     - spine, bank's column
     - response buffer
   * - 7
     - spine, column 2
     - east-group register (banks in columns 2 and 3 only)
   * - 8
     - west strip
     - response port register drives ``rspp_valid``
   * - 9
     - receiver
     - response sampled

Banks in columns 0 and 1 skip the east-group register, so a load hit takes 8
cycles there and 9 at columns 2 and 3, against the limit of 10. The top's smoke
bench measured 8 at bank 0 and 9 at banks 3 and 7. The spare cycle is kept for
one more register on the far columns' paths (see Timing budgets).

A station loads a port's bus whenever that port's head is bound for its column
or is an agent or system acquire, not only when it is granted. The wide path
from the port register to the far column then carries no arbitration logic,
and only the grant bits depend on the round robin. The bank reads the station
only in the cycle after a grant.

Bank pipeline
~~~~~~~~~~~~~

Stage 1 is the cycle after edge 3 and stage 2 the cycle after edge 4.

.. list-table:: Bank pipeline
   :header-rows: 1

   * - Edge
     - Action
   * - 2
     - Input register. When nothing older waits, the access issues from it at once and its set addresses the tag macros (queue bypass). It is also written into its input-queue entry at edge 3, where it stays until it completes.
   * - 3
     - Tag words read. Stage 1 compares on the raw words, checks ECC on all four ways beside the compare, selects the way, drives the data macro address and enables and the tag write, and decides whether the access completes.
   * - 4
     - Data macros read or written, tag macros written. Stage 2 selects the sector, merges a partial store, builds the response and the fabric request, allocates or releases a tracker entry and updates the pseudo-LRU bits.
   * - 5
     - Response output register (with a credit and nothing older queued), fabric output register, merged write of a partial store.

One item enters stage 1 per cycle. The scanner goes first, then a fill, then an
access. An access waits while a fill can issue, but not while that fill is held
by the interlock. Accesses issue and complete in acceptance order, because
stage 2 never fails, so the entries from the queue head to the issue pointer
are exactly those in stages 1 and 2. The data macros are read for every load,
hit or miss.

In stage 1 the pipeline also decides whether the access can complete. A load
hit needs room in the bank's response queue, a load miss a free tracker entry
and a fabric-queue slot, a store a fabric-queue slot, and a fill room in the
response queue. What the access in stage 2 will add in the same cycle is
counted, so an access that leaves stage 1 always finds its place. An access
that can't complete is replayed (see Ordering and replay).

Store
~~~~~

A store follows the load to stage 1. On a hit with a fabric-queue slot it
writes its whole words into the data macros at edge 4, and the tag write sets
owned, widens the scope to the wider of the two, and sets the sector's written
bit. No operation reads the scope yet (R4-5). A store miss allocates nothing. A
store that matches a fill in flight marks that fill not to install.

A store with any partly enabled word reads its sector in stage 1 and writes the
merged words at edge 5. Nothing issues while it is in stage 1, so stage 1 is
empty in the cycle of the merged write and the data macros are free for it
(DR-02). The bank holds issue for every partial store, hit or miss, because the
hit is known only at the end of stage 1 (R4-2).

Hit or miss, the store enters the bank's fabric queue as a write. When it
leaves the bank, its port and tag go into the store acknowledgement queue (8
entries), and a write leaves only with room there. The store is answered with
status OK and zero data when ``fab_ack`` returns for it (R2-2). A bank's writes
reach the fabric in the order in which they left the bank, so ``fab_ack``
always acknowledges the bank's oldest unacknowledged write, and one that arrives
with none outstanding is ignored. The response output register alternates
between acknowledged stores and data responses when both wait for a response
credit.

A write taken by the fabric sets a register beside the fabric output register
at that edge, with the write's bank number. ``fab_req_ready`` arrives 450 ps
into the cycle and leaves no time for a wire into the spine. The per-bank
``fab_ack`` pulses are decoded from that register at the next edge and pass the
bank station. This adds one cycle to every store's response over a direct
decode, and the pulses keep their order per bank.

Miss and fill
~~~~~~~~~~~~~

A load miss takes a fill-tracker entry and sends a sector read through the
fabric queue, with the bank number and the entry in ``fab_req_id``. A second
miss to a sector in flight takes its own entry. The tracker keeps no scope,
which goes to the fabric with the read.

.. list-table:: Fill path
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - 0
     - east strip
     - beat written from the port into the lowest free fill slot
   * - 1
     - east strip
     - dispatch register, one beat per cycle for a bank that holds a fill credit
   * - 2
     - spine, bank's column
     - fill station
   * - 3
     - bank
     - fill input register

A beat from the fabric is taken into a beat register at the port and written
into the lowest free slot one edge later, because the fabric's 450 ps input
budget leaves too little of the cycle for the slot select and the enables of
eight 521-bit slots. The beat register is loaded in every cycle without a clock
gate, so no enable waits for the late port. A beat in it holds its credit as if
it were in a slot, so a free slot always waits for it.

The dispatch register keeps the 8-to-1 slot select and its round robin inside
the east strip, so the path to column 0 starts at a flip-flop. Dispatch takes a
round robin among the slots whose bank holds a fill credit, so a busy bank never
holds up beats for the others. Each bank starts with 2 fill credits. A slot is
free from the edge of its dispatch, and its ``fab_fill_credit`` pulse leaves one
cycle later, so a beat sent on that credit always finds the slot free.

At the bank the beat waits in the fill queue. In one pass it answers its load
through the response queue in stage 2 (status 2 with the beat's data if
``fill_error`` is set), releases its tracker entry, and installs its sector
unless it is stale, marked not to install or in error. The install looks the
line up again, so two fills of one line never take two ways. A sector that is
already valid is not written. With the line present the fill sets the sector's
valid bit, and otherwise it writes ``{tag, valid = this sector, owned 0, scope
0, written 0}`` into the chosen way. A fill that will not install skips the ECC
check. A store in stage 2 marks every tracker entry of its sector, including
the one that stage 2 allocates in the same cycle, and a fill in stage 1 sees
that mark through a bypass.

Acquire
~~~~~~~

A workgroup-scope acquire is answered in the west strip at once. An agent- or
system-scope acquire sets a pending flag for its port, and both ready outputs
are low from the next cycle. While a flag is set only its port moves (port 0
when both are set), and the other port's head does nothing, not even a local
response. The arbiter sends the acquire to all eight banks in one cycle, once
every bank holds an input credit. In each bank the acquire starts when it is
the oldest access and stages 1 and 2 are empty, and fills are held while it
waits. It marks every tracker entry stale, and the scanner then reads and
writes the four tag words of one set per cycle through stage 1. A line that is
not owned loses both valid bits, and an owned line keeps only its written
sectors valid. Those then return this compute unit's last store, even when
another agent has written them since (R4-1). A set with an ECC error takes one
more cycle. Nothing issues during the scan. The bank pulses ``acq_done`` after
its last set and retires the entry. When the last pulse arrives and the local
source is free, the arbiter writes the response into it, and the pending flag
clears when the response port takes it, so ready rises with ``rspp_valid``.

An idle bank pulses ``acq_done`` 68 cycles after the acquire reaches its
boundary (bank unit bench). On an idle cache the count is 2 edges to the banks,
1 to start the scan, 64 tag reads, 1 to the last write and the done pulse, and
4 to collect the pulses and respond, about 72 cycles. The top's smoke bench
measured 73, against the limit of 80.

Reset initialisation
~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises the synchroniser releases in 2 edges, the reset station
and the bank's own reset register add 2 more, and the scanner then writes the
invalid word into all four ways of one set per cycle, without reading. The
bank raises ``init_done`` 66 cycles after its ``rst_n`` rises (bank unit
bench). A flip-flop at the top is set once all eight banks report
``init_done``, ready rises one edge later, and the fill buffer returns the 8
fill credits one per cycle from the edge after that. The ready outputs rise
at the 72nd rising edge of ``clk`` after ``rst_n`` rises, and the credits
pulse at the next 8 edges. The fabric holds no credit until
then, so no fill can meet the initialisation.

Queues and credits
------------------

The sender of each boundary queue keeps a credit counter, which is full after
reset. The receiver returns one credit pulse as each entry empties, and entries
that a reset empties return none. The loop in the table counts the cycles from
the cycle in which a credit is spent to the first cycle in which the same
credit can be spent again.

.. list-table:: Boundary queues
   :header-rows: 1

   * - Queue
     - Place
     - Entries
     - Credit loop
     - Sustained rate of one bank
   * - Input queue
     - bank
     - 4
     - 7 cycles: 2 edges out, 3 to the entry's retirement, 2 back to the arbiter
     - 4 accesses in 7 cycles
   * - Fill queue
     - bank
     - 2
     - 9 cycles: 3 edges to the bank's input register, 4 to the entry's retirement, 2 back
     - 2 fills in 9 cycles
   * - Response buffer
     - spine, bank's column
     - 3
     - 5 cycles: output register, buffer entry, take and credit flip-flop, the bank's credit input register, its credit count
     - 3 responses in 5 cycles
   * - Fabric buffer
     - spine, bank's column
     - 2
     - 5 cycles, as the response buffer
     - 2 fabric requests in 5 cycles
   * - Fill buffer
     - east strip, one for all banks
     - 8 slots
     - set by the fabric
     - 8 credits, by the fabric contract

The depths follow from the share of one bank at peak, not from the full loop.
Two accesses per cycle spread over eight banks give each bank one access in 4
cycles, and the fabric port and the fill return each carry at most one transfer
per cycle for the whole cache.

- Input queue. Four entries give a bank more than twice its share, and take a
  burst of four accesses without a stall. Two ports that each keep addressing
  one bank get 4 accesses in 7 cycles each (R3-3).
- Fill queue. Two entries let one fill wait while another passes the pipeline,
  and give a bank 2 fills in 9 cycles against its share of 1 in 8. Further
  fills for a busy bank wait in the common fill buffer.
- Response buffer. Three entries give a bank 3 responses in 5 cycles, above the
  4 accesses in 7 cycles that its input queue admits. Two would hold it to 2 in
  5. In the top's smoke bench 64 load hits to one bank took 119 cycles with 3
  entries, 117 with 4 and 165 with 2. A fourth entry gains little and costs
  8 x 523 = 4,184 flip-flops.
- Fabric buffer. Two entries give one bank 0.4 fabric requests per cycle,
  against its share of 1 in 8 of the fabric port.

.. list-table:: Bank queues
   :header-rows: 1

   * - Queue
     - Entries
     - Holds
     - Frees
   * - Input register
     - 1
     - one access
     - every edge
   * - Input queue
     - 4
     - access with data and mask
     - at completion, with ``req_credit``
   * - Fill input register
     - 1
     - one beat
     - every edge
   * - Fill queue
     - 2
     - tracker entry, error, 64 bytes
     - when handled, with ``fill_credit``
   * - Fill tracker
     - 32
     - line, set, sector, port, tag, stale and no-install marks
     - when the fill is handled
   * - Response queue
     - 2
     - port, tag, status, 64 bytes
     - at send
   * - Store acknowledgement queue
     - 8
     - port and tag of each write sent
     - at the store's response
   * - Fabric queue
     - 2
     - one fabric request
     - at send
   * - Response and fabric output registers
     - 1 each
     - sent only with a credit
     - every edge

The access in the input register always finds a free entry, because the top
counts an entry as taken until its credit has come back. The response and
fabric queues need no room for a credit loop, because the replay rule admits an
access only with its slot free, and a full queue only makes accesses replay.
The store acknowledgement queue bounds the writes in flight per bank at 8. The
32 tracker entries bound the misses in flight per bank, and a 33rd miss replays
until a fill frees an entry.

Response and fabric lanes
-------------------------

Each lane is a chain of ``lane_link`` instances, one per lane at each column. A
link ANDs each of its sources with that source's take and ORs the result into
the lane as it passes. The takes are one-hot, so at most one source drives a
segment in a cycle. The round robins read only the head valid bits (and the
port bit of each response head) and send one-hot takes back to the columns,
where they also pop the buffers. Any cut of the spine therefore carries two
response lanes of 522 bits and one fabric lane of 626 bits, plus a few valid
and take wires per source (R3-5).

.. list-table:: Lane segments
   :header-rows: 1

   * - Lane
     - Segment
     - Sources in round-robin order
     - Register
   * - response p
     - east
     - banks 2, 6, 3, 7
     - east-group register, column 2
   * - response p
     - west
     - east-group register, banks 0, 4, 1, 5, local source
     - response port register
   * - fabric
     - west
     - banks 0, 4, 1, 5
     - west-group register, column 1
   * - fabric
     - relay
     - west-group register
     - relay buffer, east strip
   * - fabric
     - east
     - relay buffer, banks 2, 6, 3, 7
     - fabric output register

A bank's response head belongs to the lane of its port bit. A group register
takes its sources only while its skid entry is empty, and the take that gates
the lane is the take that pops the buffer. The take toward columns 2 and 3 is
thus decided from flip-flops at the east group, and the response port's choice
never travels back to column 3 in the same cycle. The response port register
has no back-pressure and takes a source in every cycle that one is offered, so
``rspp_valid`` is high for exactly one cycle per response.

When a buffer entry is read, the column's credit flip-flop pulses and the bank
sees it one edge later. Each bank has one fabric buffer and the merges are in
series, so a bank's requests reach the fabric in the order in which the bank
sent them. The fabric output register holds ``fab_req_*`` until
``fab_req_ready``, and its skid entry keeps ``fab_req_ready`` at its own enables
and away from the buffer pops in the columns. The east strip builds the fabric
fields in front of that register.

- ``fab_req_addr[47:6]`` is ``{fab_line, fab_set, bank, fab_sector}``.
- ``fab_req_id`` is ``{bank, fab_entry}`` for a read and ``{bank, 5'b0}`` for a
  write.
- ``fab_req_opcode`` is ``{1'b0, fab_op}``.

Data and mask pass through unchanged, so the bank sends zero data and mask with
a read, and zero data with a response that carries none.

The west-group register does not wait for the east merge's take. It sends on
credits into a three-entry relay buffer at the east end of the fabric lane,
which is the east merge's first source. The credit loop is three cycles, so
three entries keep one transfer per cycle, and no path crosses the segment
from column 1 to the east strip more than once in a cycle. Placement without
the relay missed by 113 ps on the take that crossed the segment and came back.

The response and relay buffers and the request stations select among several
hundred bits. Each 64-bit slice of such a select has its own copy of the read
pointer (one-hot) or of the port grant, placed among the slice's multiplexers,
so that no select net drives the whole width.

The take path is each lane's critical path. The head valid bits travel to the
segment's round robin, the takes travel back along the segment, and the gated
heads travel down the lane to the register, which crosses the segment three
times in one cycle. Only the last crossing is wide.

Local responses
~~~~~~~~~~~~~~~

Request errors, workgroup acquires, configuration accesses and the responses
of agent and system acquires leave from a one-entry local source per port in
the west strip. A head that needs it waits until the source is empty. The
source is not refilled in the cycle in which it is taken, because that would
put the response port's round robin, and the valid wires from columns 0 and 1
that feed it, in front of the port register's enable. Local responses therefore
run at one per two cycles per port. An isolated local response is sampled 3
edges after its request reaches the port register.

Ordering and replay
-------------------

The outcomes are given in *Highworth-L1 interface*, section When requests
meet. They rest on these rules.

- The per-bank round robin in the west strip orders two requests for one bank
  from different ports. From then on every bank issues in acceptance order.
- An access keeps its input-queue entry until it retires, which is when it
  leaves stage 1 without a replay.
- An access or fill in stage 1 that can't complete is squashed with whatever
  issued behind it, and the issue pointer of its queue goes back to it. Issue
  restarts from the oldest entry that has not retired, so no access overtakes
  an older one in its bank (R2-1).
- A replayed access is not offered again until its resource has freed a slot
  (a response-queue pop, a fabric-queue pop or a tracker release), and a
  replayed fill waits for a response-queue pop. A wait that is set and cleared
  in the same cycle stays set. This can't hang, because a full resource always
  has an occupant that frees it later.
- A store that replays has written nothing. Data and tag writes are both gated
  by completion.
- An access may not read the tags of a set that stage 1 can write at the end of
  the cycle, because the macro would return the old word. Stage 1 counts as
  writing for a store, a fill, a scan step and the correction cycle of an ECC
  error, decided from the kind and not from the hit, which is known too late.
  The access issues one cycle later and reads the written word (DR-01). A load
  behind a load of the same set does not wait.
- A partial store holds issue for one cycle (DR-02).
- Fills have priority into the tag pipeline and need only a response slot. The
  response ports have no ready and the merges never stop, so response credits
  always return and fills drain whatever ``fab_req_ready`` does (DR-03).
- A store is answered only after the fabric has accepted its write. The fabric
  makes accepted writes visible in acceptance order and performs later reads
  after them, so an answered store is ordered before every later request to any
  bank (R2-2).
- A store that matches a fill in flight, including one allocated in the same
  cycle, marks it not to install.
- A load behind a store to the same sector is in the same bank and behind it.
  It reads the merged line on a hit, and on a miss its fabric read follows the
  store's write through the bank's in-order fabric path.

Reset
-----

There is one clock domain and one reset, so a reset always covers the whole
cache. ``rst_n`` asserts asynchronously and is released through two-flop
synchronisers (``DFFASRHQNx1``, not scanned), which ``test_mode`` bypasses so
that scan controls the reset directly. There are two of them, both fed by
``rst_n``, so that every gated output has its synchroniser beside it.

.. list-table:: Reset synchronisers
   :header-rows: 1

   * - Instance
     - Place
     - Gates
     - Other loads
   * - ``u_reset_sync``
     - west strip
     - ``req0_ready``, ``req1_ready``, ``rsp0_valid``, ``rsp1_valid``, and the request ports' accept
     - every internal reset, from a second copy of its output
   * - ``u_fabric_reset_sync``
     - east strip
     - ``fab_req_valid``, ``fab_fill_credit``
     - none

Each gate is an AND after the output's flip-flop, so the output falls with
``rst_n`` without a clock edge, and no port takes or offers a transfer while the
logic behind it is in reset. The two synchronisers release independently, so
the east gates may open a cycle before or after the west ones. Neither east
port can see this, because ``fab_req_valid`` stays low until a bank sends a
request and ``fab_fill_credit`` until the initialisation ends, 72 edges of
``clk`` later.

The west synchroniser's internal copy is registered once in the west strip for
the strip's own control logic, and twice at each column, once as the reset
station for the two banks and once for the column's buffers and stations. This
keeps the large fan-out off the gated outputs. The banks' ``rst_n`` falls at the
first edge after ``rst_n`` falls, and their own registers act at the second,
well within the interface's minimum low time of 8 cycles. These copies are
equal registers, so synthesis must keep registers as written.

Every other resettable flip-flop has a synchronous reset, because the ASAP7
scan flip-flops have no asynchronous one. Only control state is reset: valid
bits, pointers, credit counters, marks, wait flags, the scanner, the
pseudo-LRU and the configuration registers. Data registers, queue entries and
the data macros are not cleared, and the tag macros are cleared by the reset
initialisation. Requests in flight are dropped without a response.

Tag ECC
-------

Every lookup checks the four tag words of its set beside the compare, which
uses the raw words. Any error in the set, single or double, cancels the stage 1
action, so no data or tag is written and the item issued behind is squashed.
The access then stays in stage 1 for one more cycle (the correction cycle), in
which it compares on the corrected words, held in flip-flops, writes back every
way that had an error and performs its own action. This is the second pass of
the access, made in place rather than through the input queue. It is at most
one cycle, so the entry needs no mark, and a stuck bit can't hold a set
(DR-05). A double error gives the invalid word as the corrected word, which
makes the way a miss and drops its line. This is safe because the cache is
write-through and holds no only copy. A double error takes the correction cycle
as a single one does, so that no way with a double error takes part in a raw
compare.

A store writes neither data nor tag in a cycle that compares on raw words with
an error in any word of its set. Without this a flipped tag bit could match a
full-word store to another line and let it write that line's data before the
ECC result cancels it (R2-3). In the correction cycle the store compares on the
corrected words and writes as usual. A store that wrote nothing under a
persistent error (a stuck bit, or an enabled injection) would leave the old
bytes in its line in another way, and a later load would hit them (R3-4).

``ecc_single`` and ``ecc_double`` pulse once per lookup that reads at least one
word with that error, both in one cycle when the set has both kinds. Loads,
stores, installing fills and acquire scan steps are lookups. The reset
initialisation does not read.

Configuration path
------------------

Configuration packets are taken on port 0 only, decoded in the west strip and
answered there through the local source. ``ID`` is constant. The ECC pulses of
all eight banks are summed into a 4-bit register and added one cycle later to
the saturating 32-bit counts, so a count is visible 3 edges after the bank's
pulse and a testbench reads the counts after the traffic has drained. A write
clears both counts whatever its data, and events in the adder stage at that
cycle are kept. ``ECC_INJECT`` keeps bits [26:0] and reads zero above.

``ECC_INJECT`` is decoded at the bank stations. ``inject_enable`` is high only
at the selected bank, and the other fields are common to the two banks of a
column. A new setting reaches the bank inputs 1 edge after the write, and the
write's response is sampled 2 edges after it, so every request accepted after
the response sees it. The bank inverts the chosen bits in every tag word that it
writes into a selected way of the selected set, including a corrected word.
With equal bit numbers one bit is inverted, and a bit number of 47 or more has
no effect.

Scan and clock gating
---------------------

Scan is full. The flow replaces every flip-flop except those of the two
synchronisers with its ``SDFH`` scan twin after the floorplan, and stitches the
chains by location after the first global placement. ``SDFH`` has only ``QN``,
so each flop inverts what it passes on, and a chain ends in an inverter or a
buffer by its length so that no chain inverts as a whole. Shift runs at 100 MHz
on ``clk``.

.. list-table:: Scan chains, placement of each level
   :header-rows: 1

   * - Level
     - Scan flip-flops
     - Chains
     - Stitching
   * - Bank
     - 10,551
     - 2, of 5,275 and 5,276
     - west and east halves, each in columns of 8 um from the middle outward
   * - Top
     - 43,102
     - 8, of 5,375 to 5,392 top flops, through both chains of bank k
     - by place, south half to the south banks' chains and north half to the north ones, each in four parts by column, in columns of 4.32 um

The bank's RTL ties ``scan_out`` low and does not read ``scan_in``, because the
chains are made in layout. Top chain k starts and ends with the two flops of the
west strip nearest its own scan ports, because the 300 and 330 ps port budgets
leave no time for a wire across the die. Its even columns lead west to east
into bank k's chain 0, which feeds the bank's chain 1, and its odd columns lead
back to ``scan_out[k]``.

Clock gates are ``ICGx1`` cells behind the project's clock gate wrapper, with
``SE`` driven by ``scan_en`` so that every register shifts. Every wide register
(queue and buffer entries, port registers, stations, fill slots, tracker
entries, output registers, the corrected-word register) is written through its
own clock gate, 47 in the bank and 75 at the top. ASAP7 has no flip-flop with a
load enable, so this saves a select per bit as well as clock power. In the
``func`` mode of sign-off, ``scan_en`` and ``test_mode`` are held at 0 by case
analysis, and in the ``shift`` mode at 1. The flow's own constraints leave both
free, so that registers behind clock gates also get hold repair on their shift
paths (DR-07). Their setup is cut in the flow's run, because they switch only in
shift, which sign-off times at 10 ns.

Clock plan
----------

``clk`` enters at the middle of the west edge. The top's tree drives the eight
bank clock pins and the top's own flip-flops, and each bank has its own tree
from its ``clk`` pin. The statement of work limits insertion delay to 640 ps
from the clock pin to every flip-flop and macro clock pin, and skew to 60 ps
within a partition and 120 ps across the block, at SS with the 5% late derate.
Before the derate that leaves 640 / 1.05 = 609 ps.

The first plan gave the top 320 ps to the bank pins and the bank 230 ps. The
routed top of run 36 reached the bank pins at 466 to 478 ps and its latest
register at 769.2 ps, and each bank's registers came up to 292 ps after its
pin (see Budgets as measured). The split below is derived again from the wire
and buffer delays at SS, and the floorplan is changed to fit it.

Trunk delay
~~~~~~~~~~~

The bank pins are fed by an H of ``BUFx24_ASAP7_75t_SL`` repeaters at most
120 um apart. With the kit's wire figures one stage costs about this much at
SS:

.. list-table:: One 120 um trunk stage at SS
   :header-rows: 1

   * - Layer
     - Wire R, C
     - Wire delay (0.5 RC + R x 6 fF)
     - Stage with the buffer (about 27 ps)
   * - M6
     - 1.42 kohm, 21.1 fF
     - 23.5 ps
     - about 50 ps
   * - M7
     - 1.50 kohm, 17.6 fF
     - 22.2 ps
     - about 50 ps
   * - M4
     - 2.44 kohm, 22.7 fF
     - 42.3 ps
     - about 70 ps
   * - M2
     - 5.55 kohm, 22.1 fF
     - 94.6 ps
     - about 120 ps

That is about 42 ps per 100 um on M6 and M7, 58 ps on M4 and 100 ps on M2.
Routed, the buffer takes more than that: along trial T3's H, whose trunks
stayed on M6 and M7, each ``BUFx24_ASAP7_75t_SL`` took 30 to 38 ps and each
95 um of M6 11 to 15 ps (run record *Clock re-plan trials*). With a 33 ps
buffer the spacing of least delay on M6 is about 177 um, so the H is laid at
180 um rather than 120 um.
With the banks east of a 173 um west strip, the longest trunk runs 788 um
(481 um from the root to the centre of the H, 161 um to the middle of a pair
of columns, 81 um to a column, and 65 um up or down to the pins), in eight
repeaters after the root buffer. On M6 and M7 that is about 330 ps, about
357 ps with the root buffer, and about 382 ps with the 25 ps port driver. Run
36 measured 466 to 478 ps at the bank pins, about 54 ps per 100 um, because
the router put parts of the trunks on M2 to M5.

Split
~~~~~

.. list-table:: Insertion delay at SS
   :header-rows: 1

   * - Part
     - Budget
     - How it is met
   * - Port driver (``BUFx2_ASAP7_75t_R`` at the clock pin)
     - 25 ps
     - given
   * - Top, clock pin to the latest bank ``clk`` pin
     - 310 ps
     - 665 um on M6 and M7 and the root buffer, with the banks moved west
   * - Bank, ``clk`` pin to its latest register or macro
     - 230 ps
     - bank tree, macros up to 30 ps ahead
   * - Sum
     - 565 ps
     -
   * - With the 5% late derate, 1.05 x 565
     - 593 ps
     -
   * - Limit
     - 640 ps
     -

This leaves 47 ps, which covers one stage on M4 near the bank pins. The top's
share needs the banks moved west, to a west strip of 50 um as asked, with the
123 um that the 1.6 to 1 ratio leaves over in the east strip. The move
shortens the longest trunk from 788 to 665 um, about 52 ps on M6 and M7.

Trial T1 made that move and took 67 ps off the latest clock pin (701.9 ps
routed, bank pins at 403.5 to 410.8 ps), but its timing did not close: the
west port nets crowd the 50 um strip on their way to the spine, and the
route read -229.2 ps and the ECO -95.4 ps on the response lanes and the
request buses. With a 100 um west strip (trial T2) the route read -196.8 ps
on the request bus of column 3. The floorplan therefore stays as built until
a placement of the moved banks closes, and the figures of each trial are in
the run record *Clock re-plan trials*.

The bank's share is the other half of the gap. Bank v5 reaches its latest
register 291.7 ps after its pin through a tree of 11 levels, and its tree
must come down to 230 ps. The macros' taps are fixed separately (trial bank
v8, skew 50.1 ps), without a change of latency.

The trunks must stay on M6 and M7 up to the drop at each bank pin. The bank
pin is on M5 at the bank's north edge (south edge for the mirrored row), in
the middle of about 2,300 signal pins, so the drop needs free tracks beside
it in the bank's pin plan.

The eight bank clock pins are balanced within 20 ps of each other, and the
top's flip-flops are balanced to the arrival at the bank flip-flops, measured
on the routed bank, so a station and the bank register beside it see nearly
the same edge. Of the 120 ps across the block, the bank pins take 20 ps and a
partition 60 ps.

The macros' clock pins are taken from the bank tree up to 30 ps ahead of the
bank's flip-flops, within the 60 ps partition skew. The macros need 50 ps of
hold on every input (55 ps with the 10% derate, estimate). Clocking them up to
30 ps early takes as much off the delay that their input paths must add, which
saves hold buffers, and gives the read data up to 30 ps more to reach their
registers.

Across a bank boundary, about 300 ps of the clock path to a station and to the
bank register beside it is not common to both (estimate). The 5% derates
therefore take about 30 ps of hold margin on each boundary bit, in addition to
the 8 ps hold uncertainty. A bank has 2,336 boundary bits, so hold repair at
the boundary is the largest user of the hold-buffer budget (under 7% of cell
area).

Power plan
----------

The bank's grid has M1 and M2 rails on every row and M5 straps over the whole
height, VDD and VSS 0.12 um wide and 0.072 um apart, a pair every 6.48 um, which
reach the rails through stacked vias. The M5 straps are the bank's supply pins,
and the top joins them from above. Every data macro is crossed by at least two
pairs across its M4 supply bars, and every tag macro (8.36 um wide) by one of
each net. The plan started with M4 straps as well. They were dropped because
M4 is the only horizontal layer above M2, the register band and the pin
channels need its tracks more than the grid does, and the M5 straps already
land on every rail.

The top's grid has M1 and M2 rails on its own rows, M5 straps 0.312 um wide with
a pair every 10.8 um that stop 2 um short of the banks, and M8 and M9 straps
1.6 um wide, VDD and VSS 4 um apart, a pair every 8 um over the whole die. The
M9 straps are the top's supply pins. Stacks from M5 to M8 use a cut pitch of
0.078 um (V6 and V7 want 45 nm between cuts) in at most two rows, which keeps
each stack's M6 and M7 pads to about three tracks, and every bank M5 strap takes
one under each M8 strap of its net, about 550 per bank and net. The grid script
gives M8 and M9 the resistance of the extraction rules, since the platform gives
them none.

The bump array is given to sign-off as the power sources, and the grid script
writes it from the grid as built. Each net has a bump every 50 um in x and y,
15 x 10 per net, with the VSS array 25 um off the VDD array in both directions.
A 16 um pad covers one or two M9 straps of its net and feeds each at three
points 6 um apart, 780 source points per net, because one point per bump would
overstate the drop on the thin M9.

The statement of work allows a static drop of 3% per rail. The drops of the two
levels add, so we give 1.0% to the bank and 2.0% to the top, 7 mV and 14 mV at
the typical corner's 0.7 V. The statement of work takes 3.0 mW per data macro
and 1.0 mW per tag macro, so a bank's macros draw 28 mW, about 40 mA at 0.7 V,
and all 96 macros 224 mW.

.. list-table:: Top static drop, flow's analysis at the typical corner, 40 mW per bank (estimate)
   :header-rows: 1

   * - Grid
     - Floorplan
     - Worst drop
   * - M5 straps 0.12 um, pair pitch 21.6 um
     - 64 um spine
     - 8.79% VDD
   * - M5 straps 0.312 um, pair pitch 21.6 um
     - 64 um spine
     - 6.84% VDD
   * - M5 straps 0.312 um, pair pitch 10.8 um
     - 64 um spine
     - 3.16% VDD, at two clock gates without a tree
   * - M5 straps 0.312 um, pair pitch 10.8 um
     - 100 um spine (397 mW)
     - 1.20% VDD, 1.59% VSS, no pin over 2%

The M5 pitch is what sets the drop. Widening the straps alone or allowing eight
rows of cuts gained little. These figures use the timer's default activity and
a guessed bank power, and sign-off's workload gives the real ones.

Timing budgets
--------------

.. list-table:: Top-level budgets
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - Period
     - 0.833 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 25 ps, 8 ps
     - 25 ps, 8 ps
   * - Request inputs
     - 300 ps
     - 2.0 ns
   * - ``reqp_ready``
     - 330 ps
     - 2.0 ns
   * - Response outputs
     - 330 ps
     - 2.0 ns
   * - Fabric inputs and outputs
     - 450 ps
     - 2.0 ns
   * - Other inputs (scan, test)
     - 300 ps
     - 2.0 ns
   * - Other outputs (``scan_out``)
     - 330 ps
     - 2.0 ns
   * - Minimum input and output delay
     - 0 ps
     - 0 ps
   * - Port driver and load
     - ``BUFx2_ASAP7_75t_R``, 4 fF
     - ``BUFx2_ASAP7_75t_R``, 4 fF

Port budgets count from the mean clock arrival at the registers. Derates are 5%
early and late on cells and nets, and 10% on the macros, whose Liberty views are
typical only. Setup and hold are met at SS and FF. ``rst_n`` is asynchronous.
Its paths to the synchronisers are bounded by one period, and its paths to the
gated outputs must fall within one period of the pin without a clock edge. A
maximum delay to an output subtracts the output budget, which counts from a
clock edge, so the constraints write that bound as the period plus the port's
budget (1,163 ps for the west ports and 1,283 ps for the fabric ports).

The critical cycles are these.

- Tag compare, in stage 1. Of 808 ps (833 less the uncertainty), the tag
  macro's clock-to-output takes 240 ps and the data macro's address setup 55 ps,
  both with the 10% derate (estimate). That leaves about 510 ps for the compare
  of a 32-bit tag, the way select and the address of four data macros. ECC stays
  off this path.
- Data read, in stage 2. The data macro's 240 ps leaves about 570 ps for the
  sector select and the output register (estimate).
- Request, after edge 0. Decode, round robin and credit check, then about
  560 um of wire from the west strip to the station of column 3. The wide
  buses carry no arbitration logic. If this cycle can't close, the far columns
  take a second station, which uses the spare cycle of the latency.
- Response and fabric merges. The take path crosses its segment three times
  (see Response and fabric lanes), and a group register's output runs 400 to
  500 um to its port register in the next cycle. One more lane register between
  a group and its port, in the spare cycle, is the fallback.
- Fabric ports. The 450 ps budgets leave about 358 ps inside the cache for
  ``fab_req_ready`` to the fabric output register and the accepted-write
  register, and for a beat into a fill slot.

The bank is signed off alone with budgets of its own. Every bank input comes
from a top flip-flop at its column (a request station through the port select,
the fill station, or the bank station for credits, ``fab_ack``, reset and
injection), and every output goes to a buffer or station at its column. Both
sides therefore hold one flip-flop and at most a select or a clock-gated entry,
across at most one column pitch (161 um) along the spine and the spine's
height. We give the top the larger part, because the wire and the port select
are on its side.

.. list-table:: Bank port budgets
   :header-rows: 1

   * - Bank ports
     - Top side
     - ``func``
     - ``shift``
   * - ``req_*``, ``fill_*``, ``rsp_credit``, ``fab_credit``, ``fab_ack``, ``inject_*``, ``rst_n``
     - station at the column
     - 450 ps input
     - 2.0 ns
   * - ``rsp_*``, ``fab_*``, ``req_credit``, ``fill_credit``, ``acq_done``, ``init_done``, ``ecc_*``
     - buffer or station at the column
     - 450 ps output
     - 2.0 ns
   * - ``scan_en``
     - buffer tree from the west pin
     - 550 ps input
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - chain stitching
     - 450 ps
     - 2.0 ns
   * - Clock latency
     - ``clk`` pin to the bank's registers
     - at most 230 ps
     - at most 230 ps

The minimum input and output delay is 0 ps at every bank port. At 450 ps the
bank keeps 358 ps for its own side, which holds a wire and a buffer from pin to
edge register. The bank's ``rst_n`` comes registered from the bank station and
is timed as a synchronous input. ``scan_en`` crosses the die from the west pin
before it reaches a bank, so it gets 550 ps. The bank publishes its measured
clock latency, and the top sets its tree so that the bank registers see the same
mean arrival as the stations.

Timing at placement
~~~~~~~~~~~~~~~~~~~

Both levels are timed at SS with the derates above, 25 ps setup uncertainty and
an ideal clock, so every slack here is an estimate.

.. list-table:: Setup at placement (estimate)
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Worst paths
   * - Placement of the bank
     - +78.3 ps
     - 0 ps
     - fill-queue issue select into stage 1, tag read to the double-error flag, tag read through the compare to the data macro address
   * - Placement of the top, one synchroniser
     - -221.6 ps
     - -4,333 ps
     - ``rst_n`` to the east outputs, ``fab_req_ready`` to the per-bank acknowledge registers, output registers to ``fab_req_*`` and ``rspp_data``
   * - Placement of the top, with the fixes below
     - -190.5 ps
     - -59,284 ps
     - ``rst_n`` to the east outputs and to the east synchroniser, response buffer read pointers of banks 3 and 7 to the east-group registers, west-group register to the fabric output register
   * - Placement of the top, run 24, with the later fixes below and the 130 um spine
     - +8.6 ps
     - 0 ps
     - none failing

The bank's paths into and out of stage 1 move by some 50 ps from one placement
to the next. The top's second run, repeated on the same inputs, gave -187.7 ps
and -85,945 ps, so its placement is not repeatable to a few ps either. The
first placement of the top missed mostly where registers stood far from their
pins, and these changes removed those ends.

- The east synchroniser gates the fabric outputs, and the west gates take a
  copy of the west synchroniser's output of their own instead of hanging off the
  internal reset tree (R4-4).
- The accepted-write register beside the fabric output register takes
  ``fab_req_ready`` in place of the per-bank acknowledge registers in the spine.
- The place stage traces each wide output port back to its register, through
  the gate at the pin and to the synchroniser behind a gated output, and holds
  these cells beside their pins during the timed placement (3,370 cells).

Three causes were left after these, and each was then removed.

- ``rst_n`` crossed about 780 um of die to the east synchroniser, and repair
  buffered it as a reset net, with 40 buffers for 925 ps. The place stage now
  lays a repeater chain of ``BUFx12f`` every 100 um along that way before
  repair, which takes 446 ps for 787 um.
- The read pointers of the response buffers of banks 3 and 7 each selected 523
  bits for the east-group registers about 300 um away (-125.1 ps). Each 64-bit
  slice of the select now has its own one-hot copy of the pointer, and the
  request stations do the same with the port grant.
- The lane from the west-group register to the fabric output register took the
  whole distance, and the east merge's take crossed it and came back
  (-107.2 ps). The relay buffer of the fabric lane removes the return.

The fill beats are registered at the port, the skid entries of the output
registers no longer wait for the late ``fab_req_ready`` in their enables, and
the second placement goes by wire length alone, because the timed one drew the
columns' buffers and stations into the west strip and nearly tripled the wire
length. Each RTL change passed the top bench with the same figures.

Budgets as measured
~~~~~~~~~~~~~~~~~~~

The bank's figures come from the whole sign-off run of bank run v5 and from
the project's clock check on the same layout. The top's come from top run 26,
routed and changed by its ECO, by the project's clock check and by a query of
the bank clock pins in the flow's own timing, both at SS with the late
derate.

.. list-table:: Clock latency at SS
   :header-rows: 1

   * - Part
     - Budget
     - Measured
   * - Top, ``clk`` pin to the bank ``clk`` pins
     - 320 ps, within 20 ps
     - 464.0 to 476.0 ps (407.3 to 418.1 ps with the early derate), within
       12.0 ps
   * - Bank, ``clk`` pin to its port registers, mean
     - 230 ps
     - 245.6 ps (port skew 36.8 ps)
   * - Bank, ``clk`` pin to its registers
     - 230 ps
     - 246 to 298 ps
   * - Bank, ``clk`` pin to its macros
     - up to 30 ps ahead of the registers
     - 203 to 281 ps, tag way 3 61.6 ps ahead of the registers' mean
   * - Top, ``clk`` pin to its own flip-flops
     - 575 ps (balanced to the bank registers)
     - 631.6 to 677.5 ps
   * - Whole block, ``clk`` pin to any flip-flop or macro
     - 640 ps
     - 767.8 ps, a register of bank 2's fill queue

Both trees are longer than planned. The bank's tree gives 246 ps at its port
registers against 230, and the top's H reaches the bank pins at 464 to 476 ps
because the router puts its trunks on M2 to M7, where the balance first priced
them on M6 and M7 (341 ps); the tree stage itself priced them at 427 ps. The
sum misses the 640 ps limit by 128 ps. A trunk that stays on M6 and M7 takes
back about 55 ps, and the rest has to come from the bank's tree, whose leaf
buffers drive up to 32 flip-flops each. The route also moved the two sides
apart: the banks' registers see the clock 25 to 136 ps after the top's own
flip-flops (review row R5-5).

.. list-table:: Bank ports at SS (bank run v5, whole sign-off run)
   :header-rows: 1

   * - Item
     - Budget
     - Measured
   * - Setup slack with the 450 ps port budgets
     - 0 or more
     - +28.2 ps SS, +92.7 ps TT, +125.8 ps FF
   * - Hold slack
     - 0 or more
     - +28.3 ps SS, +18.7 ps TT, +9.4 ps FF
   * - Spread of the port registers' clock
     - 41.65 ps
     - 36.8 ps SS, 29.1 ps TT, 26.6 ps FF

On the top's side, with the banks timed by their extracted views, the routed
top of run 26 meets setup with 3.0 ps and hold with 10.1 ps to spare after
its ECO. Timed flat with the banks by instance, the ten worst setup and hold paths
of each corner are all paths of the top's own ports (review row R5-5).

Floorplan
---------

The die is 842.4 x 526.5 um, 1.6 to 1 with the long side east-west. The banks
stand in two rows of four with the spine between them. The request and response
ports and the clock enter on the west edge, the fabric ports on the east edge.
Bank b is placed at column b mod 4 and row b / 4. Row 0 is the south row. The
north row is the same abstract mirrored about the x axis (MX), so every bank's
pins face the spine. The floorplan stage derives the die from the bank's
outline and stops if the bank's abstract differs from it.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Width (um)
     - Height (um)
     - Source
   * - Bank, each
     - 151.200
     - 196.020
     - derived below
   * - Channel between columns
     - 10.080
     - 196.020
     - 10 um asked, under the 12 um limit
   * - Spine
     - 635.040
     - 130.140
     - detailed routes, below
   * - West strip
     - 172.944
     - 522.180
     - what the ratio leaves
   * - East strip
     - 30.096
     - 522.180
     - 30 um asked
   * - Core
     - 838.080
     - 522.180
     - sum of the regions
   * - Die
     - 842.400
     - 526.500
     - core and a 2.16 um margin

The heights add as 2 x 196.02 + 130.14 = 522.18 um of core. The spine is 130 um
asked and 130.14 um as whole rows (482). The channels are 10.08 um, so that
every bank origin lies on a 0.144 um step, where the bank's M3 and M5 pin
tracks meet the top's. The margin is 2.16 um on every side, on which rows,
sites, M1 and M3 all step evenly. At 1.6 to 1 the die is 842.4 um wide
(443,524 um²), against the 719.36 um that the parts as asked need. The 123 um
left over goes to the west strip, which holds the pins of both request and both
response ports. Had the parts been wider than the ratio allows, the spine would
have grown instead. Every clock path to a bank crosses the west strip, so the
clock plan would rather give that width to the east strip, but the trials of
that move have not closed timing yet (see Clock plan).

In die coordinates the columns start at x = 175.104, 336.384, 497.664 and
658.944 um (a pitch of 161.28 um), the west strip spans x = 2.160 to 175.104 and
the east strip x = 810.144 to 840.240. The south row spans y = 2.160 to 198.180
(R0), the spine 198.180 to 328.320 and the north row 328.320 to 524.340 (MX).
The channels have no rows and carry a hard placement blockage, and rows keep
2 um from every bank edge.

Spine
~~~~~

The spine was first derived as 64 um from the lanes alone (1,681 wires on M4
and M6, 72% of 2,333 tracks), for about 18,000 top flip-flops. It holds most of
the top's 43,102 flip-flops and over 56,000 repair buffers as well. Trial
global routes of the placed top, outside the flow's stages, took it to 100 um,
and the first detailed routes to 130 um.

.. list-table:: Trial global route of the placed top
   :header-rows: 1

   * - Spine
     - Die (um)
     - Congested gcell edges
     - Area above what detailed routing can fill
   * - 64 um
     - 736.992 x 460.620
     - 411,092
     - 26%, up to 272%
   * - 84 um
     - 768.960 x 480.600
     - 42,538
     - 21%, up to 202%
   * - 100 um
     - 794.448 x 496.530
     - 5
     - 18%, up to 140%

At 64 um the congestion lay along the spine and over the banks beside it, where
only M6 and M7 are free, over columns 0 to 2, and routability-driven placement
did not help (R4-3). The 100 um spine costs 16% more die area and puts 75 um
more width into the west strip, because the ratio is fixed. At the placement of
the top its own cells fill 35.4% of the spine, and 67.3% of the core is used
with the banks.

A global route without short edges was not enough. The detailed router left
1.2 million violations in the 100 um spine of top run 23, most of them shorts on
M2, M4 and M6, and 206,603 after 1,500 s in the 130 um spine of run 24, falling
by about 12% a round. Nearly all of the top's wire stays in the spine and the
strips, and each bank brings some 2,300 wires to its 151 um pin edge, which
fills nearly every vertical track of the gcell row there. The 130 um spine is
what the top is built on now, and its route is open (run record *Top level,
clock tree and routing*).

The request buses (2 x 627) and the fill bus (about 520) are only tapped at each
column. They may run over the banks on M6 and drop to the stations on M7, which
takes about 37% of the M7 tracks over a column (DR-09).

Strips and top pins
~~~~~~~~~~~~~~~~~~~

The west strip holds the port registers with their skid entries, the arbiter,
the local sources, the configuration registers, the response port registers and
the west synchroniser. The east strip holds the fill buffer and its dispatch
register, the fabric output register with its skid entry, the accepted-write
register and the east synchroniser. At the first placement of the top the
strips' own cells filled 1.7% (west) and 2.7% (east) of their rows, because the
lanes drew the port registers into the spine. The place stage now holds those
registers beside their pins.

All top pins are on M4 and M6, since the edges are vertical. A pin stands on
every 7th M4 track (0.336 um) and every 5th M6 track (0.320 um), and the two
layers take turns in one list of slots, about 6.1 pins per um. ``clk`` takes the
M6 slot nearest the middle of the west edge. From there each list runs outward
in bus order, with four free slots between interfaces.

.. list-table:: Top pin order
   :header-rows: 1

   * - Edge, direction
     - Pins
   * - West, southward
     - ``rst_n``, ``scan_en``, ``scan_in[0:3]``, ``scan_out[0:3]``, then port 0 request (valid, ready, opcode, scope, tag, address, mask, data) and response (valid, status, tag, data)
   * - West, northward
     - ``test_mode``, ``scan_in[4:7]``, ``scan_out[4:7]``, then port 1 in the same order
   * - East, southward
     - ``fab_req_*`` (valid, ready, opcode, scope, id, address, mask, data)
   * - East, northward
     - ``fab_fill_*`` (credit, valid, error, id, data)

Each port's narrow control fields thus sit next to the spine, where the arbiter
and the stations are, and its 512-bit buses further out. The 2,344 west pins
take 386 um of the 497 um edge (y = 55.3 to 441.2 um), and the 1,155 east pins
y = 144.6 to 333.7 um.

Bank
~~~~

The bank is sized from its synthesized netlist at a start utilisation of 62%,
counted as cell and macro area over core area, with the cells as they stand
after the scan swap.

.. list-table:: Bank area at the floorplan
   :header-rows: 1

   * - Part
     - Area (um²)
   * - Cells at first synthesis by the flow (29,837)
     - 4,837
   * - Cells after the scan swap, each flip-flop grown to ``SDFH``
     - 5,854
   * - Taps and end caps
     - 132
   * - Macros, 8 x 1,404.5 + 4 x 234.1 (LEF footprints)
     - 12,172
   * - Total
     - 18,158
   * - Core at 62%
     - 29,287

The height is set by the macros: two rows of upright data macros (2 x 84 um),
a 10 um gap between the rows and a register band of about 17 um along the spine
edge, which gives a core of 194.94 um and a die of 196.02 um (726 rows). The
width follows from the area, rounded to the 0.432 um step that both the site
and the M5 pitch divide. The die is 151.2 x 196.02 um, with a core of 150.336 x
194.94 um (29,307 um²), so the start utilisation is 62.0%. The placement of the
bank measured 62.9%. The outline is derived again if a later netlist leaves the
start utilisation outside 60 to 64%.

The macros block M1 to M4 over their whole area, and only M5, which runs
north-south, crosses them. A pin above a macro can reach logic only where a
horizontal layer is free, so no macro may stand against the pin edge. With the
starting plan's block of 95 um against that edge, about 1,500 pins would have
stood over macros with nowhere to turn. The bank is therefore built in three
columns behind a band.

.. list-table:: Bank arrangement
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - Register band
     - full width, 16.9 um deep, along the spine edge
     - boundary registers and the queues that the placer draws to the pins, about 790 horizontal tracks on M2 and M4
   * - Pair columns
     - 54.3 um wide, at the west and east edges
     - two data macros facing across a 20.9 um pin channel, two such pairs stacked with the 10 um gap between the rows
   * - Control column
     - 41.6 um wide, between the pair columns
     - control logic, with the four tag macros at its sides (ways 0 and 1 west, 2 and 3 east), one below and one above the row gap, pins toward the logic

The two macros of a facing pair are the two sectors of one 16-byte word, so the
read select and the store merge of that word sit in the pair's channel. Words
0 and 2 take the row next to the band. All data macros stand upright (MY left
of a channel, R0 right of it), so the far row's address, enable and clock pins
face the row gap beside the tag macros and the near row's face the band.
Mirroring the near row about x as well placed as well but lost 100 to 300 ps
at a trial global route. The tag macros face inward (MY and R180 west, R0 and
MX east), and every macro keeps 1 um free of rows.

Each channel carries the 534 pins of its own pair and as many from the pair
behind it, against about 580 M3 and 435 M5 tracks and the M5 tracks over the
macros. Left to itself the placer packed the near channels full, and a trial
global route of the placed bank put 6 to 8% of the area above what detailed
routing can fill, all at the channel mouths below the band. A soft placement
blockage of 50% over each near channel, used by the global placer only, brings
this to about 3% (worst 119%) without overflow. Lower densities, wider halos, a
22 um band and a narrower control column did not help.

Bank pins
~~~~~~~~~

Every bank pin is on the spine edge.

.. list-table:: Bank signal pins
   :header-rows: 1

   * - Group
     - In
     - Out
   * - Requests and input credit
     - 629
     - 1
   * - Fills and fill credit
     - 519
     - 1
   * - Responses and response credit
     - 1
     - 524
   * - Fabric requests, fabric credit and ``fab_ack``
     - 2
     - 624
   * - Injection
     - 24
     - 0
   * - Done and ECC pulses
     - 0
     - 4
   * - Clock, reset and scan
     - 5
     - 2
   * - Total
     - 1,180
     - 1,156

The 2,336 pins sit on the 151.2 um edge, 15.4 per um. A horizontal edge takes
pins on the vertical layers M3 and M5. Each pin keeps a free track beside it
(0.072 um apart on M3 and 0.096 um on M5), and M5 pins keep 0.1 um from the
supply straps. The floorplan stage's pin placement found 3,499 such places, so
neither layer holds the pins alone and both are used along the whole edge. The
order follows the data flow.

- Words 0 and 1 of the data buses lie over the west half, the control pins
  (about 160, in name order, which puts ``clk``, ``rst_n`` and the scan ports
  near the centre) in the middle, and words 2 and 3 over the east half.
- Within a word the pins go bit by bit, with ``req_data``, ``fill_data``,
  ``rsp_data`` and ``fab_data`` of one bit side by side, and each byte's
  ``req_mask`` and ``fab_mask`` bits after it. A bit of the datapath thus meets
  all four of its pins in one place.

The trial global route of the placed bank found no overflow at the pin edge
(R3-1). A new bank port goes on a side edge near the spine, not on this one.

Sizes and estimates
-------------------

The statement of work plans about 290,000 cells and 96 SRAMs, and estimates
32,000 cells per bank and 34,000 at the top. ``BANKS`` = 8 is chosen because it
comes nearest that plan. First synthesis by the flow gives 8 x 29,837 + 85,025
= 323,721 cells and 96 SRAMs. Four banks would give about 4 x 29,837 = 119,348
bank cells plus a smaller top, far below, and 48 SRAMs.

The top's flip-flops alone exceed its estimate once the buffers at the columns
are counted from their widths.

.. list-table:: Top flip-flops, counted from the register widths
   :header-rows: 1

   * - Registers
     - Flip-flops
   * - Request port registers and skid entries, 2 x 2 x 637
     - 2,548
   * - Response port registers, 2 x 522
     - 1,044
   * - Request stations, 4 columns x 2 ports x 627
     - 5,016
   * - Fill stations, 4 x 520
     - 2,080
   * - Response buffers, 8 banks x 3 x 523
     - 12,552
   * - East-group registers with skid entries, 2 lanes x 2 x 522
     - 2,088
   * - Fabric buffers, 8 banks x 2 x 623
     - 9,968
   * - West-group register with skid entry, 2 x 626
     - 1,252
   * - Fabric output register with skid entry, 2 x 630
     - 1,260
   * - Fill buffer, 8 x 521
     - 4,168
   * - Fill dispatch register, 521
     - 521
   * - Configuration, credits, stations for pulses, control
     - about 200
   * - Total
     - about 42,700

About 33,000 of these sit in the spine. The response and fabric buffers hold
over half of them.

.. list-table:: Measured at first synthesis and placement
   :header-rows: 1

   * - Figure
     - Estimate used here
     - Measured
     - Run
   * - Bank cells
     - 32,000
     - 29,837
     - first synthesis by the flow
   * - Bank flip-flops
     - not estimated
     - 10,551
     - first synthesis by the flow
   * - Bank cell area
     - 4,500 um²
     - 4,837 um², 5,854 um² after the scan swap
     - first synthesis by the flow, floorplan of the bank
   * - Bank cells placed
     - not estimated
     - 33,188 (6,119 um²), 11.1% SLVT
     - placement of the bank
   * - Bank size and utilisation
     - 146 x 185 um at 61.7%
     - 151.2 x 196.02 um, 62.0% at the floorplan, 62.9% placed
     - floorplan and placement of the bank
   * - Top cells
     - 34,000 (about 85,000 from the count above)
     - 85,025 of its own
     - first synthesis by the flow
   * - Top flip-flops
     - about 46,900
     - 43,104
     - first synthesis by the flow
   * - Top cells placed
     - not estimated
     - 132,624 (24,008 um²), 63,455 of them buffers and inverters, 8.9% SLVT, taps apart
     - placement of the top
   * - Cells in all, synthesized
     - about 290,000
     - 8 x 29,837 + 85,025 = 323,721
     - first synthesis by the flow
   * - SRAMs
     - 96
     - 96
     - first synthesis by the flow
   * - Scan chain length
     - not estimated
     - bank 5,275 and 5,276, top 5,375 to 5,392 plus bank k's chains
     - placement of each level

The reset and acknowledge changes add the east synchroniser's two flip-flops
and four acknowledge flip-flops, and synthesis then gives the top 85,596 cells
and 43,110 registers.

The top has 85,025 cells of its own, 2.5 times its estimate of 34,000 and above
the 68,000 set at twice the estimate. The per-bank response and fabric buffers
and the stations account for it (R3-2, R4-6). It is still under the 102,000
that sign-off's size check accepts (1.5 times 68,000). The estimate is replaced
by the count, and the design is never cut to meet it.

The timing changes of the top (the relay buffer, the fill beat register and the
sliced selects) bring synthesis to 89,434 cells and 45,972 registers for the
top, and 8 x 29,825 + 89,434 = 328,034 cells in all. The relay adds 3 x 626
flip-flops and the beat register 521.

RTL freeze
----------

The RTL is frozen at commit 7f222e6, the last change of ``rtl/``. From here an
RTL change needs a reason from a report, a review finding or a failing test,
and the reason goes into its commit and into the review table. The runs that
decided the last changes are top placement runs 15 to 24, whose records give
the paths. Both levels' benches, mutant checks and coverage passed on this RTL.

The die outline follows from the measured parts by the derivation of the
Floorplan section: two rows of the 151.2 x 196.02 um bank, 10.08 um channels,
a 130.14 um spine, a 30.1 um east strip, a 2.16 um margin and the 1.6 ratio,
which gives 842.4 x 526.5 um, 443,524 um² (``die_area_um2``). The top's route
is still open, and a taller spine would change this outline but not the RTL.
