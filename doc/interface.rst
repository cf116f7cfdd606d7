Strengite-LPM interface
=======================

Strengite-LPM returns, for each IPv4 destination that it accepts, the next hop of the
longest prefix in its routing table that matches the destination. Results leave in the
order in which the keys arrived. This page specifies what is seen at the ports of the
block and of its two hardened partitions, and in the registers of the configuration
ring. The structure and the timing budgets are in the plan (doc/plan.rst).

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. ``clk`` is the core clock and
``ring_clk`` the configuration ring clock. The two are asynchronous. A cycle is a ``clk``
cycle unless a ring cycle is named. ``STAGES`` is the number of trie stages in each
pipeline (8 in this release). Bit fields are written ``[high:low]``.

Lookup semantics
----------------

The routing table is a set of prefixes, each with a length from 0 to 32 and a 20-bit next
hop. A destination matches a prefix when their first *length* bits are equal. The result
of a lookup is the matching prefix with the greatest length. When no prefix matches, the
result is a miss.

The table is held in two parts, following the multibit trie of *IP Address Lookup with
Programmable Finite-State Machines*, section II.B, with prefix expansion inside each
node.

* The selector table has one entry for each value of the destination's first byte (a
  subtrie). Its default gives the longest prefix of length 0 to 8 that covers the
  subtrie, if there is one.
* Prefixes of length 9 to 32 are held in the trie of the subtrie, which is walked in one
  pipeline, one stage for each stride of the remaining 24 bits.

Strides
~~~~~~~

Stage 0 always takes 4 bits. The strides for each value of STAGES are:

======= ===============================
STAGES  Stride of stage 0, 1, ...
======= ===============================
5       4, 5, 5, 5, 5
6       4, 4, 4, 4, 4, 4
7       4, 4, 4, 3, 3, 3, 3
8       4, 3, 3, 3, 3, 3, 3, 2
======= ===============================

Stage *s* takes the next ``stride(s)`` bits of ``dest[23:0]``, from the most significant
end. Its SRAM holds ``256 >> stride(s)`` nodes of ``1 << stride(s)`` entries. Node *n*
entry *e* is at word address ``n * (1 << stride(s)) + e``.

Selector entry
~~~~~~~~~~~~~~

============ ======== ==========================================================
Field        Bits     Meaning
============ ======== ==========================================================
owner        [1:0]    pipeline that holds the subtrie's trie
replica_v    [2]      a replica of the trie is held in a second pipeline
replica      [4:3]    pipeline that holds the replica
root_v       [5]      the subtrie has a trie
root         [9:6]    node index of the trie's root in stage 0
default_hop  [29:10]  next hop of the default prefix
default_len  [33:30]  length of the default prefix, 0 to 8; 9 to 15 mean no default
============ ======== ==========================================================

Node entry
~~~~~~~~~~

Each 64-bit word of a stage SRAM holds one node entry of 57 data bits under a (64,57)
SEC-DED code.

============ ======== ==========================================================
Field        Bits     Meaning
============ ======== ==========================================================
child_v      [0]      the walk continues into stage s+1
child        [6:1]    node index in stage s+1; bits above its width are ignored
hop_v        [7]      the entry carries a prefix
hop          [27:8]   next hop of that prefix
length       [33:28]  length of that prefix, 9 to 32
reserved     [56:34]  stored and returned, not used by a lookup
============ ======== ==========================================================

Code word bit *i* is position *i* of an extended Hamming code. Positions 1, 2, 4, 8, 16
and 32 hold check bits, and data bits 0 to 56 fill the other positions from 3 to 63 in
increasing order. Check bit 2^k is the even parity of every position, from 1 to 63, whose
index has bit *k* set. Bit 0 is the even parity of bits 1 to 63. A word whose syndrome is
not zero and whose overall parity is odd has a single error at the syndrome's position,
which is corrected. A word whose syndrome is not zero and whose overall parity is even has
an uncorrectable double error. A word with a zero syndrome and odd overall parity has an
error in bit 0 alone, which is corrected.

Walk
~~~~

A key whose selector entry has ``root_v`` clear returns a trie miss. Otherwise the walk
starts in stage 0 at node ``root``. At each stage the entry addressed by the node and the
stride's bits is read and decoded:

1. An uncorrectable word sets the key's fault flag and ends the walk. The best match
   found so far stands.
2. Otherwise, if ``hop_v`` is set, the entry's hop and length become the best match.
3. If ``child_v`` is set, the walk goes on at node ``child`` of the next stage, else it
   ends. ``child_v`` is ignored in the last stage.

The host is expected to expand prefixes so that an entry's prefix is the longest one in
its node that covers the entry, and to place each prefix in the stage whose bits include
its last bit. The engine does not check this.

The result of the lookup is the trie's best match if there is one, else the selector's
default if there is one, else a miss. The fault flag is reported in either case.

Top-level ports (lpm_engine)
----------------------------

========================= ===== ========== ===========================================
Port                      Dir   Clock      Function
========================= ===== ========== ===========================================
clk                       in               core clock, 1.06 GHz
rst_n                     in    async      core reset, asserted asynchronously
ring_clk                  in               ring clock, 250 MHz
ring_rst_n                in    async      ring reset, asserted asynchronously
key_valid[1:0]            in    clk        a key is offered on lane 0, lane 1
key_ready                 out   clk        keys are accepted this cycle
key_dest_L[31:0]          in    clk        destination of lane L (L = 0, 1)
key_handle_L[23:0]        in    clk        packet handle of lane L
res_valid[1:0]            out   clk        a result is offered on lane 0, lane 1
res_ready                 in    clk        results are taken this cycle
res_handle_L[23:0]        out   clk        handle of lane L's key
res_next_hop_L[19:0]      out   clk        next hop (0 on a miss)
res_length_L[5:0]         out   clk        prefix length (0 on a miss)
res_hit[1:0]              out   clk        lane's result is a match
res_fault[1:0]            out   clk        lane's walk met an uncorrectable word
ring_in_valid             in    ring_clk   ring word present
ring_in_header            in    ring_clk   ring word is a header
ring_in_data[15:0]        in    ring_clk   ring word
ring_out_valid            out   ring_clk   as ring_in, leaving the block
ring_out_header           out   ring_clk
ring_out_data[15:0]       out   ring_clk
scan_en                   in               scan shift enable
test_mode                 in               1 in test: resets come from the ports
scan_in[31:0]             in               scan chain inputs
scan_out[31:0]            out              scan chain outputs
========================= ===== ========== ===========================================

Key transfer
~~~~~~~~~~~~

A key transfer takes place at a rising edge of ``clk`` when ``key_ready`` is 1 and
``key_valid`` is not zero. Each set bit of ``key_valid`` carries one key. When both are
set, lane 0 is the older key. ``key_ready`` is the output of a register, and it does not
depend on ``key_valid`` in the same cycle. The offer may be changed or withdrawn while
``key_ready`` is 0.

Result transfer
~~~~~~~~~~~~~~~

A result transfer takes place at a rising edge of ``clk`` when ``res_valid`` is not zero
and ``res_ready`` is 1. Results leave in the order in which their keys were accepted. The
two keys of one key transfer leave together in one result transfer, with the same lane
bits in ``res_valid`` that their ``key_valid`` had. While ``res_ready`` is 0 the offered
result and its lane bits are held unchanged. ``res_ready`` may change in any cycle. With
``res_ready`` held at 1 the block returns one result transfer per cycle when results are
ready.

A retired reorder entry's result moves into the egress, which holds up to two results
while ``res_ready`` is 0, so up to two results may wait beyond the 64 reorder entries.
``scan_out`` carries no meaning in function.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``res_ready`` held at 1, ``key_ready`` stays at 1 and the block takes two keys every
cycle as long as each pipeline is offered at most one key per cycle on average over any
window of 16 cycles, no node operation is waiting and no selector operation is in
progress. (A key goes to its subtrie's
owner or replica, as described under dispatch below.) When every key belongs to one
subtrie without a replica, the block takes one key every cycle. While node operations
wait for a pipeline, that pipeline takes at least four keys in every five cycles.

The uncontended latency is the number of rising edges from the edge that accepts a key to
the first edge after which its result is offered, for a key transfer of one key, with
``res_ready`` at 1 and no earlier result waiting. A transfer of two keys that go to one
pipeline takes one cycle more. It is ``10 + 3 * STAGES`` cycles (34 at eight stages). The specification's
limit is ``12 + 3 * STAGES``.

Dispatch
~~~~~~~~

Each key is sent to one pipeline. A key of a subtrie without a replica goes to the owner.
A key of a replicated subtrie goes to whichever of owner and replica has fewer keys
waiting in its launch queue, ties going to the owner. Within one key transfer, keys
without a replica are counted first, then lane 0, then lane 1. Each launch queue holds
16 keys.

Reset
~~~~~

``rst_n`` and ``ring_rst_n`` are independent. Each may be asserted at any time, for at
least two cycles of its own clock, with the other clock running or stopped.

Core reset alone (``rst_n``):

* ``key_ready`` falls at the first rising edge of ``clk`` after ``rst_n`` falls and stays
  at 0 until at most 8 cycles after ``rst_n`` rises. A key transfer at that first edge is
  a lookup in flight, dropped without a result, and no key is taken at any later edge that
  the reset holds.
* ``res_valid`` falls within 3 cycles of ``rst_n`` falling and stays at 0 until a key
  accepted after the reset completes. Results not yet transferred are lost.
* Every lookup, node operation, credit, launch queue and reorder entry is flushed. The
  reset holds the core from the second rising edge of ``clk`` after ``rst_n`` falls. A
  node write that its stage stores before that edge stands, and every other node write
  is lost, whether in flight or not yet launched.
* Core-domain registers, including the command registers in the ring map below, return to
  their reset values. A migration in progress stops. One stopped before its flip leaves
  the selector entry unchanged, and one stopped after its flip has stored every node
  write (see Migration). A ring
  access to a core-domain register that is in flight is cancelled: the station's busy bit
  clears and its overrun bit is set, since a write may be lost and a read may not reach
  ``RDATA`` (``RDATA`` may hold either its old value or the read's).
* Each station takes a core-domain access only once every core side has left the core
  reset. Every partition takes the release at the third rising edge of ``clk`` after
  ``rst_n`` rises (*C*), and the ring side follows from ``ring_clk`` edges after *C*. From
  at most one rising edge of ``ring_clk`` after ``rst_n`` falls until the third rising
  edge of ``ring_clk`` after *C*, the station's busy bit reads 1, and a core-domain access
  is refused and sets overrun, as for an access while busy. The fourth rising edge of
  ``ring_clk`` after *C* takes an access. With ``clk`` at its 0.943 ns period, *C* comes
  at most 2.83 ns after the rise, so accesses are taken from at most the fifth rising
  edge of ``ring_clk`` after ``rst_n`` rises. These rules hold for any ratio of the
  clocks. A slower ``clk``, such as a reference clock before the core PLL locks, only
  moves *C*, and while ``clk`` is stopped before *C* every core-domain access is refused
  until ``clk`` runs again. No core-domain access is lost without overrun: after a core
  reset, the host polls ``STATUS`` until busy is 0, or repeats an access that set
  overrun.
* The contents of every SRAM (selector, hit counts, trie stages, handles) and every
  ring-domain register are kept.

Ring reset alone (``ring_rst_n``):

* Ring input is ignored while ``ring_rst_n`` is 0 and at the first 8 rising edges of
  ``ring_clk`` after it rises. The 9th edge takes ring input normally.
  ``ring_out_valid`` falls within 3 ring cycles of ``ring_rst_n`` falling and is 0 until
  ring input is taken again.
* Every ring-domain register returns to its reset value. A word or a partial frame held
  in a station is dropped. A ring access to a core-domain register that is in flight is
  cancelled. A core register write that has already been taken by the core stands. The
  core takes an access whole or not at all.
* If the ring reset falls after the third ``clk`` edge after *D*, the ring edge that takes
  the access's data word (the core takes the access at the fourth, see Configuration
  ring), and before the access's handshake has ended, the station can refuse core-domain
  accesses with ``overrun``, while busy reads 0, until ``clk`` has run two edges after the
  fall and ``ring_clk`` two more. With ``clk`` at its stated period this ends before ring
  input is taken again, but with ``clk`` at 20 ns or stopped the first access after the
  reset can be refused. The host repeats an access that set ``overrun``.
* If ``clk`` stopped after the second or third ``clk`` edge after *D*, the core side may
  still act on that access's request at the first two edges after ``clk`` runs again. It
  takes the access that the station holds then: the cancelled one, or one that the host
  has started since, which the core then takes a second time once the ring reset has
  released its side, with the effect of two writes. The data word of such a new access
  must enter the station 1 ns or more before the first of those edges, or after the
  second.
* Lookups, node operations, migration and the core-domain registers are not affected.

With ``test_mode`` at 1 the reset synchronizers are bypassed, so that ``rst_n`` and
``ring_rst_n`` reach every register directly during scan test. ``test_mode`` is 0 in
function. Every register is on a scan chain except the reset synchronizers and the spare
flip-flops, which are tied off and hold no state.

The first key transfer or ring frame offered at the first cycle that the rules above
allow is accepted normally.

Configuration ring
------------------

The ring carries one 18-bit word per ring cycle: ``valid``, ``header`` and ``data[15:0]``.
A frame is a header word followed in the next valid word by a data word. It enters the
block at ``ring_in``, passes the stations in the order dispatcher (station 0), pipeline 0
to 3 (stations 1 to 4) and top (station 5), and leaves at ``ring_out``. Each station
delays the ring by one ring cycle, so a word leaves the block six ring cycles after it
enters. Words with ``valid`` at 0 pass unchanged and carry no meaning. The station's framing
and read replacement sit between ``ring_in`` and the station's register, so the ring
input ports are an exception to the rule that a partition port goes straight into a
register. ``ring_out`` comes straight from the register.

Header word:

=========== ======== ==============================================
Field       Bits     Meaning
=========== ======== ==============================================
station     [15:13]  addressed station, 0 to 5; 6 and 7 address none
write       [12]     1 for a write, 0 for a read
reserved    [11:8]   ignored
address     [7:0]    register address in the station
=========== ======== ==============================================

The addressed station acts on the data word that follows the header:

* A write stores the data word in the register. The data word passes on unchanged.
* A read replaces the data word with the register's value. For a core-domain register
  the data word is replaced by 0, and the value is loaded into the station's ``RDATA``
  register once it has been read (see below).

Words with ``valid`` at 0 may stand between the header and the data word. A data word
whose previous valid word was not a header is dropped by the first station that sees it
and leaves the block with ``valid`` at 0. A header whose next valid word is another
header starts no access. Every other word passes on unchanged in its bits, so a frame
addressed to no station leaves the block as it entered.

Addresses 0x00 to 0x0F of every station are ring-domain registers. Addresses 0x10 and up
are core-domain registers, reached by a request and acknowledge handshake between the
two clock domains. While a handshake is in progress the station's ``busy`` bit is set.
A core-domain access that arrives while ``busy`` is set is dropped and sets the sticky
``overrun`` bit. With ``clk`` at its stated period, ``busy`` clears at most 8 ring cycles
after the ring cycle in which the access's data word enters the station. With a slower
``clk`` it clears at most 7 ``clk`` cycles and 6 ring cycles after that edge (*D*). The
request passes two ``clk`` flip-flops and the core answers at the next edge, the
acknowledge passes two ring flip-flops and drops the request, and the release takes the
same way back. A ``STATUS`` read whose data word enters at *D* + 7 + ⌊4 T\ :sub:`clk` /
T\ :sub:`ring`\ ⌋ + ⌊3 T\ :sub:`clk` / T\ :sub:`ring`\ ⌋ or later reads ``busy`` at 0, so at
*D* + 24 with ``clk`` at 10 ns and at *D* + 42 with ``clk`` at 20 ns. Reads of an address
that holds no register return 0 and writes to it are ignored.

Common ring-domain registers (every station):

======= ========= ===== ========================================================
Address Name      Reset Bits
======= ========= ===== ========================================================
0x00    STATUS    0     [0] busy (read only), [1] overrun (sticky; write 1 to clear)
0x01    RDATA     0     value of the last core-domain read; a ring write of ``RDATA``
                        also loads it
0x02    STATION   \-    [2:0] the station's number (read only)
======= ========= ===== ========================================================

Dispatcher core-domain registers (station 0):

======= =============== ====== ======================================================
Address Name            Reset  Bits
======= =============== ====== ======================================================
0x10    SEL_DATA0       0      selector entry [15:0]
0x11    SEL_DATA1       0      selector entry [31:16]
0x12    SEL_DATA2       0      [1:0] selector entry [33:32]
0x13    SEL_COMMAND     0      write: [7:0] subtrie, [8] 1 write, 0 read; starts the command
0x14    NODE_DATA0      0      node entry [15:0]
0x15    NODE_DATA1      0      node entry [31:16]
0x16    NODE_DATA2      0      node entry [47:32]
0x17    NODE_DATA3      0      [8:0] node entry [56:48]
0x18    NODE_ADDRESS    0      [7:0] word address, [15:8] subtrie
0x19    NODE_COMMAND    0      write: [3:0] pipeline mask, [6:4] stage, [7] 1 write, 0 read; starts the command
0x1A    NODE_FLAGS      0      [0] corrected, [1] uncorrectable, of the last node read (read only)
0x1B    COMMAND_STATUS  0      [0] selector command pending, [1] node command pending,
                               [2] migration active, [3] migration stopped on an
                               uncorrectable word (sticky; writing 1 to bit 3 or the
                               next start clears it), [4] last migration flipped the
                               selector (clears at a migration's start and is set at
                               its flip), [5] a selector write was refused (sticky;
                               writing 1 to bit 5 clears it). Bits [2:0] and [4] are
                               read only
0x1C    SAMPLE          0x0016 [3:0] N, [4] sampling enabled; N below 3 acts as 3 and
                               reads back as written
0x1D    HIT_ADDRESS     0      write: [7:0] subtrie; starts a read of its hit count
0x1E    HIT_DATA0       0      hit count [15:0] of the last hit count read
0x1F    HIT_DATA1       0      hit count [31:16]
0x21    MIG_TARGET      0      [7:0] subtrie, [9:8] target pipeline
0x22    MIG_COMMAND     0      write: starts a migration if none is active
0x28+   MIG_MAP         0      stage s, word w at 0x28 + 4s + w: bit b marks node 16w + b
======= =============== ====== ======================================================

Pipeline core-domain registers (station 1 + p):

======= ==================== ===== =================================================
Address Name                 Reset Bits
======= ==================== ===== =================================================
0x10    CORRECTED_COUNT      0     [15:0] words read with a single error, saturates at
                                   0xFFFF (write clears)
0x11    UNCORRECTABLE_COUNT  0     [15:0] words read with a double error, saturates at
                                   0xFFFF (write clears)
0x12    INJECT               0     [5:0] bit A, [6] flip A, [13:8] bit B, [14] flip B
======= ==================== ===== =================================================

The flips of ``INJECT`` are applied to the code word of the next node write that the
pipeline takes in from its node bus, whatever its stage, after which bits [6] and [14]
clear and the bit fields keep their values. Flips A and B of one bit cancel. The counters count every read, by a lookup or a
node read, that finds the error. A write to a counter clears it, and an error found in
the cycle before the clear is not counted.

Top core-domain registers (station 5):

======= ================ ===== =================================================
Address Name             Reset Bits
======= ================ ===== =================================================
0x10    REORDER_USED     0     [6:0] reorder entries allocated and not yet retired (read only)
0x11    RESULTS_LEFT     0     result transfers, modulo 2^16 (read only)
======= ================ ===== =================================================

Commands
--------

The dispatcher runs three kinds of command, each started by a write to its command
register, and each shown as pending in ``COMMAND_STATUS`` until it completes. A command
that is started while the same kind is pending is ignored. Reading ``SEL_COMMAND``,
``NODE_COMMAND`` or ``HIT_ADDRESS`` returns the last command accepted, with 0 in the bits
outside its fields, and reading ``MIG_COMMAND`` returns 0. The host must not change a
command's data registers while it is pending.

Selector command
~~~~~~~~~~~~~~~~

A selector write writes ``SEL_DATA`` into the entry of the named subtrie in both selector
copies. The ingress first lets the keys that it holds pass the selector, then takes one
cycle for the write, so ``key_ready`` is 0 for at most six cycles for each selector
operation (host write or read, migration read or flip) while the dispatch stage is not
stalled. A stalled pair that has read the selector must leave it first. A selector read copies the entry
into ``SEL_DATA``.

A selector write to a subtrie under migration is refused, because it carries a whole
entry and the host cannot yet know whether the migration will flip. The entry is not
changed, the command stops being pending at once, and ``COMMAND_STATUS[5]`` is set and
stays set until the host writes 1 to it. A write is refused if a migration of its subtrie
is active in any cycle from its start to its performance, so a write that waits for older
keys when the migration starts is refused too. The host reads ``COMMAND_STATUS`` for the
migration's outcome, reads the entry, and then writes again. Selector reads are served
during a migration.

The selector write stays pending until every key that read the selector before the write
has been launched to its pipeline. Once it is no longer pending, no key that follows the
old entry is still ahead of the node bus, so the host may rewrite or reuse the node slots
that the old entry reached.

Node command
~~~~~~~~~~~~

A node write sends ``NODE_DATA`` to word ``NODE_ADDRESS[7:0]`` of the named stage in each
pipeline set in the mask. The write is encoded and performed in that stage. A node read
reads the word from the lowest pipeline in the mask, and on completion loads the
corrected data into ``NODE_DATA`` and the code flags into ``NODE_FLAGS``. The command is
pending until every write has been launched, or until the read's data is loaded. A node
command with an empty mask completes at once and changes nothing.

A node operation whose stage is STAGES or more is taken by the pipeline and returns its
credit, but a write changes nothing and a read returns zero data with both flags clear.

A node write whose subtrie (``NODE_ADDRESS[15:8]``) is under migration waits until the
migration ends. The rule holds at each launch, so a write that was started before the
migration and has not yet been launched to every pipeline in its mask waits too. If the
migration flipped the selector and the mask includes the migration's source pipeline,
the write is also sent to the migration's target.

Migration
~~~~~~~~~

A migration copies the trie of one subtrie from its owner to the target pipeline while
lookups continue. On start the dispatcher reads the subtrie's selector entry and takes
its owner as the source. The target must not be the owner, which the engine does not
check. A migration of a subtrie that already has a replica replaces that replica. For each stage in turn and each node marked in that stage's
``MIG_MAP``, it reads every entry of the node from the source and writes the corrected
data to the same address in the target. After the last write has been launched it sends
a read of the same word to the target, with tag 1. Operations on one pipeline pass every
stage in launch order and every read returns from the last stage, so the return shows
that every write of the migration has been stored. Only then does the migration flip
the selector: it reads the selector entry and writes it back with ``replica_v`` set and
``replica`` equal to the target, in two consecutive ingress cycles with no other
selector write between them. A migration with no marked node writes nothing, sends no
read-back and flips at once.
Like a host selector write, the migration stays active until every key that read the
selector before the flip has been launched, so a replica that the flip replaces may be
reused once the migration is no longer active.

Stage s has one ``MIG_MAP`` word for every 16 of its nodes, and at least one (one at a
stride of 4 or 5, two at 3 and four at 2). Bits that mark no node of the stage read 0.
Addresses past a stage's last word hold no register.

A read from the source or a read-back from the target that returns an uncorrectable
word stops the migration. No further node is copied, the selector is not changed, and
``COMMAND_STATUS[3]`` is set. The migration ends
once every read that it launched has returned. Their data and any writes not yet
launched are discarded, and only then are held commands released and a new
``MIG_COMMAND`` accepted.

``COMMAND_STATUS[3]`` stays set until the host writes 1 to it or starts the next
migration, and a write of 0 leaves it. In release 1.4 only the next start cleared the
bit. Release 1.4.1 adds the write of 1, which meets a stop as Requests that meet
describes.

The flip waits for the return of the read-back. With *E* the edge at which the target
pipeline takes the last node write (its transfer edge, see Partition interfaces), *T* the
edge at which it takes the read-back and *s* the last write's stage, the migration ends
as follows:

=================================================== ==========================================
Event                                               Edge
=================================================== ==========================================
the last write is stored in stage *s*               ``E + 2 + 3s`` (``E + 23`` in stage 7)
the target takes the read-back                      *T*, ``E + 1`` at the earliest
the read-back's return reaches the migration        ``T + 3 * STAGES + 4`` (``T + 28``)
an uncorrectable read-back stops the migration and  ``T + 3 * STAGES + 5`` (``T + 29``)
sets ``COMMAND_STATUS[3]``
the flip reads the selector entry                   ``T + 3 * STAGES + 6`` at the earliest,
                                                    so ``E + 3 * STAGES + 7`` (``E + 31``)
the flip writes the selector entry                  one edge after the flip's read
``COMMAND_STATUS[2]`` reads 0, with ``[4]`` at 1    two edges after the flip's write
=================================================== ==========================================

The read-back makes a migration ``3 * STAGES + 5`` edges longer than in releases 1.0 to
1.2, whose flip read the entry at ``E + 2``. These edges hold with no register station on
the node buses, as in lpm_engine. Each
station on the node request or read-return bus of the target adds one edge from *E* to
the flip. The read-back is launched later while keys or host operations take the
target's node bus slots, and the flip comes later while keys wait in the ingress or the
selector's read stage, or while keys of the old epoch are still ahead of the key bus.

The copy keeps at most four reads and returned words in flight. With no other load,
each of those four places launches its next read 32 cycles after its last, so the copy
takes at most 8 cycles for each copied entry and one for each node that the walk passes
unmarked. A node operation waits for at most four key launches, so with a full key load
on the source or on the target the copy takes at most 9 cycles an entry, and with a full
load on both at most 10. Host node operations take turns with the copy on each node bus
and add to these figures.

Every write of the migration is stored before the read-back leaves the last stage. A
core reset that holds the core at any edge therefore leaves either the selector entry as
it was, with a partial copy in the target that no key reads, or the flipped entry with
every write of the copy stored. A reset between the flip's read and its write leaves the
entry as it was. The reset also clears ``COMMAND_STATUS``, ``MIG_TARGET`` and
``MIG_MAP`` (see After a core reset).

Node operations and keys
~~~~~~~~~~~~~~~~~~~~~~~~

Each pipeline takes one key or node operation per cycle, in the order in which the
dispatcher launched them, and each passes every stage in that order. A node write and a
lookup never meet at one stage in one cycle. A lookup launched before a node write to a
word reads the old word, and one launched after reads the new word.

The node bus of each pipeline serves migration and host operations in turn. A node
operation that is waiting for a pipeline is launched after at most four key launches to
that pipeline.

Hit counts
~~~~~~~~~~

When sampling is enabled, one key in 2^N is sampled, counting every accepted key, lane 0
before lane 1. The first key accepted after reset is sampled, and then every 2^N-th. A
new N takes effect after the next sample, which still comes 2^N keys of the old N after
the last, and while sampling is disabled the count stands still. ``HIT_DATA`` is read only, and it holds the count within four cycles of the
``HIT_ADDRESS`` write, so any later ring access reads the new count. The
sampled key's subtrie count is incremented in the count SRAM by a read and a write two
cycles later. The count SRAM's port alternates between sample cycles and host cycles.
Because N is at least 3, sampled keys are at least four cycles apart, so a sample always
finds its read and write cycles free and no sample is lost. A sampled key's count is
written four or five edges after the key's transfer, so the sample of a key accepted in
the last four cycles before ``rst_n`` falls may be lost, and a key accepted after
``rst_n`` falls is not counted. A host read of a count in
the cycle between a sample's read and write of that entry returns the count before the
increment. Counts wrap at 2^32
and are never cleared by the engine, so the host works with the difference between two
reads.

After a core reset
~~~~~~~~~~~~~~~~~~

A core reset ends every command and clears the command registers and ``COMMAND_STATUS``,
while the SRAMs keep every word already stored (see Reset). The host must therefore keep
its own record of each selector and node write until it has received the write's
completion, and of the subtrie and target of the last migration that it started. A node
write is complete when ``COMMAND_STATUS[1]`` reads 0 after its command, or when a node
read returns the written word. A selector write is complete when ``COMMAND_STATUS[0]``
reads 0 after its command with ``COMMAND_STATUS[5]`` at 0, and a migration when
``COMMAND_STATUS[2]`` reads 0 after its start. A refused selector write is not complete.
The host then waits until ``COMMAND_STATUS[2]`` reads 0, reads the entry, writes 1 to
``COMMAND_STATUS[5]`` and writes its change into the entry that it read. A host node read
in flight at a core reset is lost without a return. After a core reset, and before it
relies on the tables again, and before it starts any other command, the host must:

1. poll ``STATUS`` of station 0 until ``busy`` reads 0,
2. read the selector entry of the last migration's subtrie, unless it had received the
   migration's completion before ``rst_n`` fell. An entry with ``replica_v`` at 1 and
   ``replica`` equal to the migration's target means that the migration flipped after
   its whole copy was stored. Any other entry means that it did not flip, and the
   target's slots that it wrote are free again; the host may start the migration anew,
3. repeat every node write whose completion it had not received before ``rst_n`` fell,
   and with a slower ``clk`` also each node write whose completion it received less than
   ``3 * STAGES`` ``clk`` cycles before ``rst_n`` fell, to the pipelines that the
   subtrie's entry names (for the migrated subtrie, the entry
   read in step 2), since a write that was held for the migration loses its copy to the
   target with the reset,
4. then repeat every selector write whose completion it had not received, as its own
   change (a root or a default) written into the subtrie's entry (for the migrated
   subtrie, the entry read in step 2), so that the replica fields that a flip set are
   kept.

Repeating a write that had been stored changes nothing. A refusal that the host had not
yet read is cleared by the reset and is repeated as an unconfirmed write.

A completion that the host received before ``rst_n`` fell needs no check, although for a
node write ``COMMAND_STATUS`` can show it up to ``3 * STAGES`` cycles (22.6 ns) before
the write is stored. The station samples a core register at the fourth
``clk`` edge after the ring edge *D* that takes the read's data word, and loads
``RDATA`` at ``D + 3``. A read of ``RDATA`` therefore leaves the block at ``D + 9`` at
the earliest, at least 32 ns (34 cycles) after the sample with both clocks at their
stated periods. This holds with ``clk`` at its stated period. With a slower ``clk``, the
host also repeats each node write whose completion it received less than ``3 * STAGES``
``clk`` cycles before ``rst_n`` fell.

Requests that meet
------------------

=========================================== ===========================================
Requests                                    Outcome
=========================================== ===========================================
Key selector read and host selector write   The write takes an ingress cycle of its own.
                                            Keys accepted before it read the old entry,
                                            keys accepted after it the new one.
Migration and host selector write to the    The host write is refused and sets
subtrie under migration                     ``COMMAND_STATUS[5]``. The entry keeps the
                                            migration's outcome, and the host writes
                                            again after reading it.
Node write and lookup at one stage          Never in one cycle. Launch order decides
                                            (see node operations and keys).
Migration and host node write to the        The host write waits until the migration
subtrie under migration                     ends, then goes to the target too if the
                                            selector was flipped.
Hit count sample and host count read        Each has its own port cycles. A host read
                                            between a sample's read and write returns
                                            the old count.
Reorder allocation and retirement           Both take place in one cycle. An entry that
                                            retires is allocated again no earlier than
                                            three cycles later.
Handle write and read of one entry          The read returns the old handle. The head's
                                            handle is read again every cycle, so a
                                            result never leaves with a stale handle.
Host selector write and migration flip      Each waits until the keys older than the
                                            other have launched, so the selector
                                            command stays pending, or the migration
                                            active, for longer.
Two ring accesses to core registers of      The second is dropped and sets overrun
one station within one handshake            (STATUS[1]).
Write of 1 to ``COMMAND_STATUS[3]`` and a   The stop wins and bit 3 stays set, so a
migration's stop at the same ``clk`` edge   stop is never lost unread. A write's edge
                                            is the one at which it takes effect in
                                            the core (see Partition interfaces).
Write of 1 to ``COMMAND_STATUS[5]`` and an  A write with bit 3 set clears the stop
unread ``COMMAND_STATUS[3]``                as well (release 1.4.1). A host that keeps
                                            an unread bit 3 while clearing bit 5
                                            writes 1 to bit 5 alone (0x0020).
Ring access and reset of either domain      The access is cancelled, busy clears, and
                                            the register keeps its old value unless the
                                            core had already taken the write. A core
                                            reset also sets overrun.
Two key lanes to one launch queue           Both are written in one cycle if the queue
                                            has two free places, else the pair waits.
=========================================== ===========================================

Partition interfaces
--------------------

Both partitions run on the block's two clocks, ``clk`` and ``ring_clk``. Every partition
port goes straight into a register inside the partition or comes straight from one. The
ring inputs are one exception, as the configuration ring section says, and ``key_ready``
the other: it leaves through one gate with the dispatcher's reset register, so that it
falls at the edge at which that register takes the reset. The buses
below are named per pipeline *P* on the dispatcher and the reorder logic.

Each partition has four reset inputs, which the top drives from its reset synchronizers.
Each is synchronous to the clock of the logic that it resets.

======================= ========== ==============================================
Port                    Clock      Reset
======================= ========== ==============================================
rst_sync_n              clk        core reset, for the core-domain logic
rst_ring_sync_n         ring_clk   core reset, for the ring side of the station's
                                   core-register handshake
ring_rst_sync_n         ring_clk   ring reset, for the ring-domain logic
ring_rst_core_sync_n    clk        ring reset, for the core side of the station's
                                   core-register handshake
======================= ========== ==============================================

Both inputs of one reset fall within one cycle of their own clock of the block reset's
assertion. ``rst_sync_n``, ``ring_rst_sync_n`` and ``ring_rst_core_sync_n`` rise at the
second rising edge of their own clock after the release. ``rst_ring_sync_n`` rises at
the second rising edge of ``ring_clk`` after the ``clk`` edge at which the partitions
take ``rst_sync_n`` as 1. The top thereby guarantees that ``rst_ring_sync_n`` never rises
before every partition has taken ``rst_sync_n`` as 1, for any ratio of the clocks and
with ``clk`` stopped at any point. The ring reset's two inputs have no such order: with
``clk`` slower than ``ring_clk``, ``ring_rst_sync_n`` can rise first, and an access
started in between waits, as ``ring_rst_core_sync_n`` below says. Each input is low for at
least two cycles of its clock.

A partition registers each reset input once before it acts. A reset input *holds* its
logic at a rising edge of its clock when it was low at the rising edge before. An output
that a reset clears is therefore 0 from the second edge at which the input is low, and a
transfer is taken again from the second edge at which the input is high.

lpm_dispatcher
~~~~~~~~~~~~~~

The dispatcher takes key transfers at the block's key ports, reads the selector entry of
each key, allocates one reorder entry for each key transfer and sends each key to one
pipeline over the key bus of that pipeline. It drives the node bus of each pipeline for
host and migration node operations, takes the node read returns, and holds station 0 of
the configuration ring. ``P`` stands for a pipeline (0 to 3) and ``L`` for a lane (0 or 1).

Cycle relations count rising edges of ``clk``, or of ``ring_clk`` for the ring ports and
for ``ring_rst_sync_n`` and ``rst_ring_sync_n``. A signal is at a value at edge *n* when
the register that receives it takes that value at edge *n*. A pulse lasts one cycle.

Ports
^^^^^

======================================== ===== ========= ==============================================
Port                                     Dir   Clock     Function
======================================== ===== ========= ==============================================
clk                                      in              core clock
ring_clk                                 in              ring clock
rst_sync_n                               in    clk       core reset
ring_rst_sync_n                          in    ring_clk  ring reset
rst_ring_sync_n                          in    ring_clk  core reset in the ring domain
ring_rst_core_sync_n                     in    clk       ring reset in the core domain
scan_en                                  in    clk       scan shift enable, 0 in function
scan_in[5:0]                             in    clk       scan chain inputs
scan_out[5:0]                            out   clk       scan chain outputs, no meaning in function
key_valid[1:0]                           in    clk       a key is offered on lane 0, lane 1
key_ready                                out   clk       keys are accepted this cycle
key_dest_L[31:0]                         in    clk       destination of lane L
key_handle_L[23:0]                       in    clk       packet handle of lane L
key_out_P_valid                          out   clk       key bus P carries a key
key_out_P_dest[23:0]                     out   clk       bits [23:0] of the key's destination
key_out_P_root[3:0]                      out   clk       ``root`` of the key's selector entry
key_out_P_root_valid                     out   clk       ``root_v`` of the key's selector entry
key_out_P_tag[6:0]                       out   clk       [6:1] reorder entry, [0] lane
credit_in_P                              in    clk       pipeline P returns one credit
node_out_P_valid                         out   clk       node bus P carries a node operation
node_out_P_write                         out   clk       1 write, 0 read
node_out_P_tag                           out   clk       requester, 0 host, 1 migration
node_out_P_stage[2:0]                    out   clk       stage
node_out_P_address[7:0]                  out   clk       word address in the stage
node_out_P_data[56:0]                    out   clk       node entry to write
node_in_P_valid                          in    clk       pipeline P returns a node read
node_in_P_tag                            in    clk       ``node_out_P_tag`` of the read
node_in_P_data[56:0]                     in    clk       corrected node entry
node_in_P_corrected                      in    clk       a single error was corrected
node_in_P_uncorrectable                  in    clk       the word had a double error
alloc_out_valid                          out   clk       one reorder entry is allocated
alloc_out_lanes[1:0]                     out   clk       ``key_valid`` of the key transfer
alloc_out_handle_L[23:0]                 out   clk       ``key_handle_L`` of the key transfer
alloc_out_default_hit[1:0]               out   clk       lane L's subtrie has a default prefix
alloc_out_default_hop_L[19:0]            out   clk       ``default_hop``, 0 without a default
alloc_out_default_length_L[5:0]          out   clk       ``default_len``, 0 without a default
release_in                               in    clk       one reorder entry is retired
ring_in_valid                            in    ring_clk  ring word present
ring_in_header                           in    ring_clk  ring word is a header
ring_in_data[15:0]                       in    ring_clk  ring word
ring_out_valid                           out   ring_clk  as ring_in, toward pipeline 0's station
ring_out_header                          out   ring_clk
ring_out_data[15:0]                      out   ring_clk
======================================== ===== ========= ==============================================

Key ingress
^^^^^^^^^^^

``key_valid``, ``key_ready``, ``key_dest_L`` and ``key_handle_L`` are the key ports of
the block and follow its rules (see Key transfer). ``key_ready`` comes from a register and
does not depend on ``key_valid``.

Key buses
^^^^^^^^^

A key passes on key bus P at each edge at which ``key_out_P_valid`` is 1. The pipeline
cannot refuse it. The key goes to the owner or the replica of its subtrie (see Dispatch). ``key_out_P_tag`` holds the key's reorder entry in [6:1] and its lane
in [0].

Each key or node operation on pipeline P spends one credit. The dispatcher holds 8 credits
for each pipeline after reset and regains one at each edge at which ``credit_in_P`` is 1.
It launches nothing on pipeline P while it holds no credit for it, and at most 8 keys and
node operations are outstanding on a pipeline. When the dispatcher holds no credit for P,
a credit at edge *N* allows a launch at edge *N* + 3 at the earliest. The pipeline must
return one credit for each key or node operation it takes, and no more. The dispatcher
does not check this.

Allocation bus
^^^^^^^^^^^^^^

``alloc_out_valid`` is 1 at one edge for each key transfer, in the order of the
transfers. The reorder logic cannot refuse it. The *n*-th allocation after reset, counted
from 0, is reorder entry *n* mod 64, and each key of that transfer carries the entry in
its tag. ``alloc_out_lanes`` equals the transfer's ``key_valid``.

For a lane set in ``alloc_out_lanes``, ``alloc_out_default_hit[L]`` is 1 when the lane's
selector entry has a ``default_len`` of 8 or less. ``alloc_out_default_hop_L`` and
``alloc_out_default_length_L`` then hold ``default_hop`` and ``default_len``, and both
are 0 when there is no default. For a lane not set in ``alloc_out_lanes``,
``alloc_out_default_hit[L]`` is 0 and that lane's handle, hop and length carry no
meaning.

The dispatcher holds 64 reorder entries after reset, spends one for each allocation and
regains one at each edge at which ``release_in`` is 1. An allocation and a release at
the same edge are both counted. When all 64 entries are allocated, a release at edge *N*
allows an allocation at edge *N* + 3 at the earliest. The reorder logic must give one
release for each entry, in allocation order.

Keys and allocations
^^^^^^^^^^^^^^^^^^^^

A key does not reach its key bus before the allocation of its reorder entry. When no
earlier key is waiting and credits are held, a key transfer at edge *A* gives
``alloc_out_valid`` at *A* + 4, and each of its keys reaches its key bus at *A* + 4 as
well. When both keys go to one pipeline, lane 1
follows at *A* + 5. Each pipeline receives its keys in allocation order, and lane 0 before
lane 1 within one transfer. A key can wait in its pipeline's launch queue, which holds 16
keys, for a credit or for node operations. A bench must therefore match keys to
allocations by their tags rather than by edges.

Node buses
^^^^^^^^^^

A node operation passes on node bus P at each edge at which ``node_out_P_valid`` is 1.
It spends a credit like a key. ``key_out_P_valid`` and ``node_out_P_valid`` are not 1 at
the same edge. A node operation that waits for pipeline P is launched after at most
four more keys on key bus P. ``node_out_P_data`` holds the entry for a write and carries
no meaning for a read. A write is not answered.

Pipeline P answers each read with one pulse of ``node_in_P_valid``, in the order in which
the reads were sent, with ``node_in_P_tag`` equal to the read's ``node_out_P_tag``. The
dispatcher takes a return at any edge and cannot refuse one. A host read completes on
the first return with tag 0. A migration takes returns with tag 1 from its source pipeline
while it copies, and from its target while its read-back is out, and an uncorrectable
return stops it. A return with tag 1 while no migration read is
outstanding is taken as migration data and misaligns every write of the next migration,
which then does not end before a core reset. The dispatcher does not check the tags.

Ring
^^^^

The dispatcher is station 0. It takes one ring word at each ring edge and gives it at
``ring_out`` one ring edge later, with the framing, read replacement, ``busy`` and
``overrun`` rules of the ring (see Configuration ring).

Outputs while not valid
^^^^^^^^^^^^^^^^^^^^^^^

============================== ========================================== ================================================================
Output                         While its valid is 0                       In reset
============================== ========================================== ================================================================
``key_out_P_dest``             may change at any edge                     not reset, unknown after power-up until the first key transfer
``key_out_P_root``             may change at any edge                     as ``key_out_P_dest``
``key_out_P_tag``              may change at any edge                     as ``key_out_P_dest``
``key_out_P_root_valid``       holds the last key's value                 0
``node_out_P_write``           holds the last operation's value           0
``node_out_P_tag``             holds the last operation's value           0
``node_out_P_stage``           holds the last operation's value           not reset, unknown after power-up until the first node operation
``node_out_P_address``         holds the last operation's value           as ``node_out_P_stage``
``node_out_P_data``            holds the last operation's value           as ``node_out_P_stage``
``alloc_out_lanes``            holds the last allocation's value          0
``alloc_out_default_hit``      holds the last allocation's value          0
``alloc_out_handle_L``         holds the last allocation's value          not reset, unknown after power-up until the first allocation
``alloc_out_default_hop_L``    holds the last allocation's value          as ``alloc_out_handle_L``
``alloc_out_default_length_L`` holds the last allocation's value          as ``alloc_out_handle_L``
``ring_out_header``            ``ring_in_header`` of the ring edge before 0 during the ring reset
``ring_out_data``              ``ring_in_data`` of the ring edge before   0 during the ring reset
============================== ========================================== ================================================================

``rst_sync_n`` resets the core outputs and ``ring_rst_sync_n`` the ring outputs. A data
word that does not follow a header leaves with ``ring_out_valid`` at 0 and its bits
unchanged.

Resets
^^^^^^

The four reset inputs are active low and synchronous to their clocks. For each reset, *F*
is the first edge of its clock at which the input is 0, and *R* the first edge at which it
is 1 again.

``rst_sync_n`` resets the core domain.

* ``key_ready`` is 0 from *F* + 1 to *R* + 1. The other outputs at *F* + 1 still come from
  normal operation, and from *F* + 2 to *R* + 1 ``key_out_P_valid``,
  ``key_out_P_root_valid``, ``node_out_P_valid``, ``node_out_P_write``, ``node_out_P_tag``,
  ``alloc_out_valid``, ``alloc_out_lanes`` and ``alloc_out_default_hit`` are 0.
* A key that has not reached the allocation bus by *F* + 1 is dropped without an
  allocation. This includes a key transfer at *F*, the last edge at which ``key_ready``
  can be 1.
* Every launch queue, node command and migration is cleared, and the counts restart at 8
  credits for each pipeline and 64 reorder entries. ``credit_in_P``, ``release_in`` and
  ``node_in_P_valid`` have no effect at any edge from *F* to *R*, and are taken from
  *R* + 1. The pipelines and the reorder logic must therefore drop everything in flight at
  the same edges.
* ``key_ready`` first returns to 1 at *R* + 2, which is the first edge that can take a key
  transfer. The first allocation is at *R* + 6 at the earliest, with reorder entry 0.
* The core-domain registers of station 0 return to their reset values. The ring ports keep
  running.

``rst_ring_sync_n`` gives the core reset to station 0's ring side.

* No output is forced. A ``STATUS`` read whose data word is taken from *F* + 1 to *R*
  shows ``busy`` at 1. A core-domain access whose data word is taken in that window is
  refused and sets ``overrun``. A refused read still has its data word replaced by 0 and
  leaves ``RDATA`` unchanged.
* An access whose handshake is still running at *F* + 1 is cut short. ``busy`` clears and
  ``overrun`` is set, whether or not the core had already taken a write.
* The first core-domain access taken after the release is one whose data word is taken at
  *R* + 1.
* Each time ``rst_sync_n`` falls, ``rst_ring_sync_n`` must fall as well, and it must not
  rise before ``rst_sync_n`` has been taken as 1, which the top guarantees. Otherwise an
  access that reaches the core side while it is in reset is not answered, and ``busy``
  stays at 1 until the next reset.

``ring_rst_sync_n`` resets the ring domain.

* Words at ``ring_out`` at *F* + 1 still come from normal operation. From *F* + 2 to
  *R* + 1, ``ring_out_valid``, ``ring_out_header`` and ``ring_out_data`` are 0.
* Ring input is ignored at every ring edge from *F* + 1 to *R* + 5. The first word taken
  is at *R* + 6, and it leaves at *R* + 7.
* ``STATUS`` and ``RDATA`` return to 0. A core-domain access in flight is cancelled on
  the ring side and ``busy`` clears without ``overrun``. A write that reaches the core
  stands. The access that the station holds for the core has no reset, so the core takes
  it whole or not at all.
* The key, node and allocation buses are not affected.

``ring_rst_core_sync_n`` gives the ring reset to station 0's core side.

* No port in the ``clk`` domain is affected, and the core-domain registers keep their
  values.
* A core-domain access that the ring side starts while ``ring_rst_core_sync_n`` is 0
  waits with ``busy`` at 1, and completes after the release.
* With ``clk`` stopped, ``ring_rst_core_sync_n`` holds the core side only from the second
  edge after ``clk`` runs again, and a request that the core side had seen before the stop
  is acted on at the first two, with the access that the station holds then (see Reset).
* If ``ring_rst_core_sync_n`` falls after the third ``clk`` edge after *D* (the core takes
  the access at the fourth) and before the access's handshake has ended, the station can
  refuse core-domain accesses with ``overrun``, while busy reads 0, until ``clk`` has run
  two edges after the fall and ``ring_clk`` two more, which can outlast the ring side's
  reset with ``clk`` slow or stopped. The host repeats an access that set ``overrun``.

=========================== ===================================================================
Reset                       First transfers after the release at *R*
=========================== ===================================================================
``rst_sync_n``              key transfer at *R* + 2, first allocation at *R* + 6,
                            ``credit_in_P``, ``release_in`` and ``node_in_P_valid`` from *R* + 1
``rst_ring_sync_n``         core-domain access whose data word is taken at *R* + 1
``ring_rst_sync_n``         ring word at *R* + 6
``ring_rst_core_sync_n``    a waiting core-domain access completes
=========================== ===================================================================

lpm_pipeline
~~~~~~~~~~~~

=========================== ===== ========= =================================================
Port                        Dir   Clock     Function
=========================== ===== ========= =================================================
clk                         in              core clock
ring_clk                    in              ring clock
rst_sync_n                  in    clk       core reset
rst_ring_sync_n             in    ring_clk  core reset in the ring domain
ring_rst_sync_n             in    ring_clk  ring reset
ring_rst_core_sync_n        in    clk       ring reset in the core domain
scan_en                     in              scan shift enable, 0 in function
scan_in[4:0]                in              scan chain inputs
scan_out[4:0]               out             scan chain outputs, no meaning in function
pipe_id[1:0]                in              strap: the pipeline's number, constant
key_in_valid                in    clk       a key is transferred
key_in_dest[23:0]           in    clk       destination bits below the selector byte
key_in_root[3:0]            in    clk       root node index in stage 0
key_in_root_valid           in    clk       the key's subtrie has a trie
key_in_tag[6:0]             in    clk       reorder entry [6:1] and lane [0]
credit_out                  out   clk       one entry has left the input queue
node_in_valid               in    clk       a node operation is transferred
node_in_write               in    clk       1 write, 0 read
node_in_tag                 in    clk       requester: 0 host, 1 migration
node_in_stage[2:0]          in    clk       stage
node_in_address[7:0]        in    clk       word address in the stage
node_in_data[56:0]          in    clk       node entry to write
node_out_valid              out   clk       a node read returns
node_out_tag                out   clk       requester of the read
node_out_data[56:0]         out   clk       node entry read, corrected
node_out_corrected          out   clk       the word had a single error, corrected
node_out_uncorrectable      out   clk       the word had a double error
result_out_valid            out   clk       a lookup result is present
result_out_tag[6:0]         out   clk       the key's tag
result_out_hit              out   clk       the trie held a matching prefix
result_out_fault            out   clk       the walk met an uncorrectable word
result_out_next_hop[19:0]   out   clk       next hop of the best match, 0 on a miss
result_out_length[5:0]      out   clk       length of the best match, 0 on a miss
ring_in_valid               in    ring_clk  ring word present
ring_in_header              in    ring_clk  ring word is a header
ring_in_data[15:0]          in    ring_clk  ring word
ring_out_valid              out   ring_clk  ring word present, leaving the station
ring_out_header             out   ring_clk  ring word is a header
ring_out_data[15:0]         out   ring_clk  ring word
=========================== ===== ========= =================================================

Transfers
^^^^^^^^^

A key or a node operation is an *entry*. An entry is transferred at a rising edge of
``clk`` at which ``key_in_valid`` or ``node_in_valid`` is 1 and ``rst_sync_n`` does not
hold the core. The other inputs of a bus are read only at its transfers. The pipeline has
no ready signal. The dispatcher sets at most one of the two valid bits in a cycle, and
sends an entry only while it holds a credit for the pipeline. It starts with eight
credits after a core reset and never has more than eight entries outstanding.

Each entry returns exactly one credit. ``credit_out`` is 1 for one cycle, from the second
edge after the entry's transfer, so two entries transferred in consecutive cycles give
two consecutive cycles of ``credit_out``. The eight credits cover the six-cycle round
trip and two bus stations.

Entries pass the stages in the order of their transfers, one stage every three cycles.
Stage *s* reads or writes its SRAM for the entry at edge ``E + 2 + 3s``, where *E* is the
transfer edge. Because the entries keep their order at every stage, a lookup reads each
word as written by every node write transferred before it, and by none transferred after
it.

A node write encodes ``node_in_data`` under the SEC-DED code and stores the word at
``node_in_address`` of stage ``node_in_stage``. It takes the flips that ``INJECT`` holds
after its transfer edge. They clear at the next edge, unless a host write of ``INJECT``
takes effect there, which then stands. It returns nothing but its credit. A node
read returns the word at edge ``E + 2 + 3 * STAGES``. ``node_out_valid`` is 1 for one
cycle with ``node_out_tag`` equal to the read's ``node_in_tag``, ``node_out_data`` holding
the decoded entry and the two flags of the decoder. A single error is corrected. With a
double error the data bits are returned as stored.

A key with ``key_in_root_valid`` at 1 walks the trie as the walk section says, from node
``key_in_root`` of stage 0. At stage *s* it reads word ``{node, bits}[7:0]``, where *bits*
are the stride's bits of ``key_in_dest``, so the node's bits above the stage's width are
dropped. The result is presented at edge ``E + 2 + 3 * STAGES``:

=================== =======================================================================
Output              Value
=================== =======================================================================
result_out_valid    1 for one cycle
result_out_tag      ``key_in_tag``
result_out_hit      1 if the walk read a word with ``hop_v`` set that was not uncorrectable
result_out_fault    1 if the walk met an uncorrectable word, where it ended
result_out_next_hop hop of the last such word, else 0
result_out_length   length of that word, else 0
=================== =======================================================================

A key with ``key_in_root_valid`` at 0 reads no word and returns hit, fault, next hop and
length all 0.

Outputs while their valid is 0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================================================ ===============================================
Outputs                                          Value while their valid bit is 0
================================================ ===============================================
result_out_tag, _hit, _fault, _next_hop, _length the last result's, or 0 if none since the last
                                                 core reset
node_out_tag, _data, _corrected, _uncorrectable  the last node read's, or 0 if none since the
                                                 last core reset
ring_out_header, ring_out_data                   ``ring_in_header`` and ``ring_in_data`` one ring
                                                 cycle earlier (0 while the ring reset holds)
================================================ ===============================================

Timing
^^^^^^

Edges are rising edges of ``clk`` for the core buses and of ``ring_clk`` for the ring.
*E* is an entry's transfer edge and *D* the ring edge that takes the data word of a
core-register access that the station starts. The figures that cross between the clocks
hold with both clocks at their stated periods. At any other ratio the core takes the
access at the fourth ``clk`` edge after *D*, and ``RDATA`` holds a read's value before
busy clears. A ``clk`` edge at the same instant as *D* counts as before it.

=================================================== ===================================
Event                                               Edge
=================================================== ===================================
``credit_out`` is 1 for the entry                   from ``E + 2`` to ``E + 3``
SRAM read or write of stage *s*                     ``E + 2 + 3s``
an error that the read at stage *s* finds is        ``E + 6 + 3s``
counted
result or node read return, for one cycle           ``E + 2 + 3 * STAGES`` (``E + 26``)
ring word leaves the station                        one ring edge after it enters
core-register write takes effect in the core,       fourth ``clk`` edge after *D*
or a read samples the register
the read's value is loaded into ``RDATA``           ``D + 3``
``busy`` reads 1                                    at data words from ``D + 1`` to
                                                    ``D + 6``, and 0 from ``D + 7``
=================================================== ===================================

Ring station
^^^^^^^^^^^^

The pipeline's station number is ``1 + pipe_id``. Each rising edge of ``ring_clk`` passes
the ring word on to the outputs. ``ring_out_header`` and ``ring_out_data`` repeat
``ring_in_header`` and ``ring_in_data`` of the edge before, whatever ``ring_in_valid``,
except that a read of one of the station's registers replaces the data word as the
configuration ring section says. ``ring_out_valid`` is 1 for a valid header and for a
valid data word whose previous valid word was a header. Any other word leaves with
``ring_out_valid`` at 0, which drops a data word without a header.

A core-domain access is started only when its data word finds ``busy`` at 0 and the core
reset released, as the reset rules below say. Any other core-domain access is refused and
sets ``overrun``.

Resets
^^^^^^

Core reset (``rst_sync_n`` with ``rst_ring_sync_n``):

* At every edge at which ``rst_sync_n`` holds the core, ``credit_out``, every ``node_out``
  and every ``result_out`` output is cleared to 0, and ``CORRECTED_COUNT``,
  ``UNCORRECTABLE_COUNT`` and ``INJECT`` return to 0. The data outputs stay 0 until the
  next return or result.
* A transfer is refused at every edge at which ``rst_sync_n`` holds the core, and also at
  an edge at which ``rst_sync_n`` is low, since the next edge holds. The last edge at which
  ``rst_sync_n`` is low and the first at which it is high again refuse a transfer. The
  second edge at which it is high takes one. A refused entry returns no credit and has no
  effect.
* An entry in flight is discarded at the first edge that holds the core. Each of its
  actions at that edge or later is lost: its credit, the SRAM write or read of a later
  stage, its error counts and its result or return. A node write lands only if its stage's
  edge ``E + 2 + 3s`` is not held. The SRAM contents are kept.
* While ``rst_ring_sync_n`` holds the station's core side, ``STATUS`` reads ``busy`` 1 and
  a core-domain access is refused and sets ``overrun``. The first data word that the
  station can take for a core register comes at the second edge at which
  ``rst_ring_sync_n`` is high.
* If ``rst_ring_sync_n`` holds the station's core side while ``busy`` is 1, the access is
  cut short: ``busy`` clears and ``overrun`` is set. An access that the core did not take
  keeps ``busy`` at 1 until the cut, and a read cut short before ``D + 3`` leaves
  ``RDATA`` unchanged. A write that the core took before the reset is cleared with the
  core registers, and the core never takes a cut access once the reset is over.
* Apart from ``busy`` and ``overrun``, the ring outputs and the ring-domain registers are
  not affected.

Ring reset (``ring_rst_sync_n`` with ``ring_rst_core_sync_n``):

* At every edge at which ``ring_rst_sync_n`` holds the ring side, every ring output is
  cleared to 0, ``STATUS`` and ``RDATA`` return to 0, and a word or a frame held in the
  station is dropped.
* Ring input is ignored at every edge that ``ring_rst_sync_n`` holds and at the five
  edges after the last of them. The seventh edge at which ``ring_rst_sync_n`` is high again
  takes ring input, and ``ring_out_valid`` stays 0 until then. ``ring_out_header`` and
  ``ring_out_data`` repeat the ring input again from the second edge at which
  ``ring_rst_sync_n`` is high.
* A core-register access in flight is cancelled and ``busy`` clears. A write that the core
  took before ``ring_rst_core_sync_n`` held its side stands. The access that the station
  holds for the core has no reset, so the core takes it whole or not at all. A read whose core side
  ``ring_rst_core_sync_n`` holds at two ``clk`` edges before ``D + 3`` never loads its value
  into ``RDATA``, which holds its old value or 0 until ``ring_rst_sync_n`` holds the ring
  side.
* With ``clk`` stopped, the station behaves as the dispatcher's ``ring_rst_core_sync_n``
  rules say.
* The core buses, the SRAMs and the core-domain registers are not affected.

The station's core side waits for both resets. The pairing rules above make sure that it
is released before the ring side can start an access.
