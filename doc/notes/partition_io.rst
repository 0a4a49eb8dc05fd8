Partition inputs, elastic FIFO and echo writer
==============================================

This note covers the rck side of ``rwv_group`` (``rwv_lane_capture`` and the
eight ``rwv_elastic_fifo`` instances), the write-echo side
(``rwv_echo_writer``) and the wrappers. It records the port shapes that
``rwv_group`` instantiates and the decisions that the Lavender-RWV interface
and microarchitecture documents leave open.

Ports
-----

``rwv_lane_capture``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - type
     - description
   * - rck_clk, rck_fall_clk
     - in
     - logic
     - rck after the scan mux, and its inverted and muxed branch
   * - rst_n
     - in
     - logic
     - rck-domain reset (``rck_rst_n``)
   * - rd_data, rd_valid
     - in
     - logic [7:0]
     - lanes, bit t for track t of the group
   * - entry_write
     - out
     - logic
     - write strobe for all eight FIFOs, from a register
   * - entry_data
     - out
     - logic [7:0][7:0]
     - ``[track]`` = {data[3:0], valid[3:0]}, bit 3 the first in time

``rwv_elastic_fifo #(WIDTH, DEPTH)``: wr_clk, wr_rst_n, wr_en,
wr_data[WIDTH-1:0], wr_full (out), rd_clk, rd_rst_n, rd_en,
rd_data[WIDTH-1:0] (out), rd_empty (out), scan_en. There is no overflow
output.

``rwv_echo_writer``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - type
     - description
   * - clk, rst_n
     - in
     - logic
     - clk_core and the core reset
   * - scan_en
     - in
     - logic
     - test enable of the clock gates
   * - we_data, we_track, we_valid
     - in
     - logic [15:0], logic [2:0], logic
     - write-echo port, registered on entry
   * - group_id
     - in
     - logic [1:0]
     - group number g
   * - tag_valid
     - out
     - logic [7:0][3:0]
     - ``[track][slot]``
   * - tag_set
     - out
     - logic [7:0][3:0][7:0]
     - ``[track][slot]``, set number held in the slot
   * - tag_load
     - out
     - logic [7:0][3:0]
     - ``[track][slot]``, high in the first cycle of a new tag
   * - echo_words
     - out
     - logic [7:0][3:0][5:0]
     - ``[track][slot]``, bank words of the tagged set written, 0 to 60
   * - bank_write
     - out
     - logic [3:0]
     - write request to bank b, at most one bit set
   * - bank_write_address
     - out
     - logic [3:0][8:0]
     - ``[bank]``, {track, word}
   * - bank_write_data
     - out
     - logic [3:0][63:0]
     - ``[bank]``, first echo word in bits 63:48

Lane capture
------------

The rck domain leaves reset on rck edge R0, so the capture flops first take
data at R1. Entry k holds the bits of R(2k+1), F(2k+1), R(2k+2) and F(2k+2),
where F(n) is the falling edge after R(n), and it is written at R(2k+3).
``entry_write`` is therefore high in the rck cycles that end at R3, R5, R7
and so on. The bit sampled at R0 itself is lost because the capture flops are
still in reset at that edge.

The bits of the first rck cycle of an entry are held one cycle in rck_clk
flops, which retimes its falling bit. The falling bit of the second cycle is
taken by the FIFO storage straight from its capture flop. This is a
half-cycle path (5 ns), and it is what lets the write happen at the edge that
ends the second cycle, as the interface's latency definition requires.
Retiming it first would make every write, and so cycle 0, one rck cycle later.

Elastic FIFO
------------

Each storage entry has its own ``rwv_clock_gate``, enabled by a write to it,
and takes wr_data with no input mux. A write that finds the FIFO full is
dropped and fails the assertion ``no_write_when_full``. A read with rd_en high
while rd_empty is high pops nothing and fails ``no_read_when_empty``.

rd_empty compares the read Gray pointer with the second stage of the write
pointer synchronizer, with no register in between. An entry written at edge
E is therefore read in the clk_core cycle that starts at C2, the second
clk_core edge after E.

The RTL simulation has no clock delays, so C1 is simply the first clk_core
edge in simulated time after E, however close. For example, with E at
83,041.304 ns and clk_core edges at 83,041.923 ns and 83,049.374 ns, the
first synchronizer stage takes the new pointer at 83,041.923 ns and the entry
is popped in the cycle that starts at 83,049.374 ns. A testbench that works
out cycle 0 must use the edge times it actually drives, not nominal ones.

Echo writer
-----------

Each echo word passes an input register and a second register that holds
its classification (mark words, track number, header check), and the track's
header search then acts on it. A header is accepted when word 0 is 0x1ACF, word 1 is 0xFC1D,
word 2 carries the track number 8g + we_track in its low byte, and word 3
equals the CRC-16/CCITT-FALSE of the set and track bytes. A word that breaks
the header restarts the search, and a word equal to 0x1ACF is taken as a new
word 0. Acceptance sets ``tag_valid`` and ``tag_set`` of slot set mod 4 and
clears its ``echo_words``. For word 3 on the port in cycle n, the new tag is
seen from cycle n + 3, before any data word of the pair is packed.

``tag_load`` is high in cycle n + 3 only. We need it because a set number can
come back in the same slot two pairs later (49, 50, 49), and then
``tag_set`` does not change. The comparator uses it to tell that the slot no
longer holds the copy its open pair started with.

The header check is compared in the classification stage, against the set of
the track's last word 2. We do this to keep the 8:1 set mux and the CRC tree
out of the cycle that updates the tags. When word 3 follows word 2 of the same
track in the next cycle, word 2 is still in the classification register and
its set is taken from there.

The next 240 words are counted as data words, whatever they contain, and the
header of the next pair is expected right after them. A header that fails
there sends the track back to the search, and the slot keeps its tag and its
60 written words.

Data words are shifted into a 48-bit packing register per track, which is
clock-gated by its track's data-word strobe. The fourth word of a group
completes the bank word, and the request is registered in the next cycle:
``bank_write`` has the bit of slot set mod 4, the address is {track, word}
with word 0 to 59, and the data are the packing register followed by the
fourth word. The four banks share one address and data register, because at
most one bank word completes per cycle.

``echo_words`` counts a bank word from the cycle after its ``bank_write``
cycle, which is the first cycle in which the bank holds it. A read of that
word by the comparator is therefore always behind the write. A slot that is
tagged and is not the one being written holds a whole pair and shows 60.

FIFO depth
----------

The unit test writes one entry every second cycle of a 100 MHz clock (with a
frequency offset of plus or minus 100 ppm) and reads with the framer's rule
at 120 MHz, over 32 read-clock phases and 10,000 entries per phase. It also
models a synchronizer first stage that resolves one cycle late, at random or
on every pointer change. The figure below is the most entries in use, as the
writer sees them, just after a write.

.. list-table::
   :header-rows: 1

   * - DEPTH
     - synchronizers
     - entries in use
     - full FIFO met
   * - 8
     - ideal
     - 3
     - never
   * - 8
     - late on every change
     - 4
     - never
   * - 4
     - ideal
     - 3
     - never
   * - 4
     - late on every change
     - 4
     - never

A depth of 4 never met a full FIFO in these runs, but in the worst case all
four entries are in use, so it has no margin for a longer round trip through
clock insertion and routing. A depth of 8 keeps four entries spare. The RTL
simulation has no clock skew or wire delay, so it cannot show the longer round
trips that the specification's depth derivation allows for.

Bank wrappers
-------------

``rwv_bank`` and ``rwv_queue_bank`` drive A_MEN from enable, A_WEN from write
and A_REN from the inverse of write, so a request never asks for a
write-through. The read register at the macro pins loads A_DOUT in every
cycle. The macro holds A_DOUT between reads, so read_data holds the last read
data until a new read arrives, two cycles after its request. The register
has no reset, because the wrapper has no reset pin and its content is
undefined until the first read.

``rwv_reset_sync`` builds its scan bypass from the kit cell sg13g2_mux2_2, so
that the bypass is a single cell that cannot glitch when scan_mode changes.
