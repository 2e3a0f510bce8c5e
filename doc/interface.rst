=========================
Interface specification
=========================

The block has four data interfaces on ``clk`` (bitstream in, CU headers out, and the arithmetic decoder state to and
from the coefficient decoder), an AHB-Lite register slave on ``hclk``, and scan ports. Every port is registered at the
block edge, and no input reaches an output without passing a flop. A transfer on a valid/ready interface happens at a
rising clock edge at which both valid and ready are 1. The sender holds valid and its data stable from the cycle in
which valid rises until that transfer, and ready may change at any time.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 16 8 10 30

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Ext. delay
     - Function
   * - ``clk``
     - 1
     - in
     - south, center
     -
     -
     - Core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - south, center
     -
     -
     - Core reset, active low, asynchronous at the pin
   * - ``bs_valid``
     - 1
     - in
     - west, upper
     - ``clk``
     - 470 ps
     - Bitstream word valid
   * - ``bs_data``
     - 64
     - in
     - west, upper
     - ``clk``
     - 470 ps
     - Bitstream word, bit 63 first in stream order
   * - ``bs_last``
     - 1
     - in
     - west, upper
     - ``clk``
     - 470 ps
     - Last word of the slice
   * - ``bs_ready``
     - 1
     - out
     - west, upper
     - ``clk``
     - 470 ps
     - Block takes a word
   * - ``hdr_valid``
     - 1
     - out
     - east, upper
     - ``clk``
     - 530 ps
     - Record valid
   * - ``hdr_data``
     - 128
     - out
     - east, upper
     - ``clk``
     - 530 ps
     - Record (formats below)
   * - ``hdr_ready``
     - 1
     - in
     - east, upper
     - ``clk``
     - 530 ps
     - Consumer takes a record
   * - ``coef_tx_valid``
     - 1
     - out
     - east, lower
     - ``clk``
     - 440 ps
     - State to the coefficient decoder valid
   * - ``coef_tx_data``
     - 96
     - out
     - east, lower
     - ``clk``
     - 440 ps
     - State and CU fields
   * - ``coef_tx_ready``
     - 1
     - in
     - east, lower
     - ``clk``
     - 440 ps
     - Coefficient decoder takes the state
   * - ``coef_rx_valid``
     - 1
     - in
     - east, lower
     - ``clk``
     - 440 ps
     - Returned state valid
   * - ``coef_rx_data``
     - 96
     - in
     - east, lower
     - ``clk``
     - 440 ps
     - Returned state
   * - ``coef_rx_ready``
     - 1
     - out
     - east, lower
     - ``clk``
     - 440 ps
     - Block takes the returned state
   * - ``hclk``
     - 1
     - in
     - west, lower
     -
     -
     - AHB fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - west, lower
     - ``hclk``
     - 1,250 ps
     - AHB reset, active low, deasserted synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     -
     - in
     - west, lower
     - ``hclk``
     - 1,250 ps
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     -
     - out
     - west, lower
     - ``hclk``
     - 1,250 ps
     - AHB-Lite slave outputs
   * - ``irq``
     - 1
     - out
     - west, lower
     - ``hclk``
     - 1,250 ps
     - Interrupt, active high, level
   * - ``scan_mode``
     - 1
     - in
     - south
     -
     -
     - 1 in test. Held at 0 in function
   * - ``scan_en``
     - 1
     - in
     - south
     - ``clk``, ``hclk``
     - (shift mode)
     - Scan shift enable. Held at 0 in function
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - south
     - ``clk`` (0 to 6), ``hclk`` (7)
     - (shift mode)
     - Scan chains

The external delay of an interface applies to its inputs and its outputs. Inputs may change from 0 ps after the clock
edge (minimum delay 0). Every port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF. ``hburst``, ``hprot`` and
``hmastlock`` are not taken. In shift mode both clocks run at 100 MHz.


Bitstream input
===============

The source sends the slices' data as 64-bit words, bit 63 first, each slice starting on a new word and padded with
zeros after its last bit to a word boundary. ``bs_last`` is 1 on the word that holds the slice's last bit (the bit
before the decoder's final bit position, as defined in the Arithmetic decoding chapter of the specification).

``bs_ready`` is 0 while the core is in reset and in the first cycle after it, and while the six-word input queue (the
four-word skid buffer and the two words of the bit window) is full. It is 1 otherwise, and it does not depend on
``bs_valid``. While no slice runs, after power-up and after a slice, the front end takes six words of the next slice,
and ``bs_ready`` falls only when all six are held. No word is read early or lost.

Words after a slice's ``bs_last`` word are taken into that queue while it has room, but they wait there until the
next slice command. The bit window never holds them while the slice before is decoded. Words may therefore be presented
before START, and the order between a START and the next slice's words is free.

After an error the block takes and discards words up to and including the one with ``bs_last``, so the next slice's
first word is the word after it. For trailing data (code 4) this is the first ``bs_last`` word after the slice's last
bit, however many words lie between. The block waits for that word, and STATUS shows the slice busy until it has been
taken (Command and status). A source that never sends it leaves the block busy until a core reset.


CU header output
================

The block writes records in decoding order: for each LCU its LCU header record, then for each CU its CU header record
followed by its MVD records (list 0 first), and after the slice's last LCU one slice end record. A SMVD CU is
bi-predicted (``inter_dir`` 3) with both ``ref_idx`` fields 0, and writes one MVD record, of list 0. The consumer
mirrors it for list 1. Below a chroma-tree split (specification, Chroma tree) the node's luma-only CUs come first, each
with its MVD records, and then one CU header record of the node's chroma unit, which has no MVD record.

- ``hdr_valid`` and ``hdr_data`` change only after a transfer or while ``hdr_valid`` is 0. Once ``hdr_valid`` is 1 it
  stays 1 with the same ``hdr_data`` until the consumer takes the record.
- ``hdr_ready`` may be 0 for any time. The block then holds decoding when its FIFO cannot take the records that wait
  for it. The records of one CU (up to three) enter the FIFO together.
- ``hdr_valid`` is 0 while the core is in reset. A core reset discards every record in the FIFO.
- For a slice that ends in error, only the slice end record is specified. The records before it may be partial.

Record formats
--------------

Every record is 128 bits with its type in ``[127:124]``. Bits not listed are 0.

.. list-table:: Type 1, LCU header (one per LCU, before its CUs)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[127:124]``
     - 1
   * - ``[123:118]``
     - ``lcu_x``
   * - ``[117:112]``
     - ``lcu_y``
   * - ``[111:110]``
     - SAO merge: 0 none, 1 with the above LCU, 2 with the left LCU. A merged LCU takes that LCU's SAO parameters,
       and its own SAO fields are 0
   * - ``[109:82]``, ``[81:54]``, ``[53:26]``
     - SAO fields of components 0, 1 and 2, each {``mode[1:0]``, ``position[4:0]``, ``second_band[4:0]``,
       ``offset0[3:0]``, ``offset1``, ``offset2``, ``offset3``}. The mode is 0 off, 1 band offset, 2 edge offset. The
       position is the first band or the edge class, the second band is 0 for an edge offset, and the offsets are
       4-bit two's complement, for the first band and the one after it, then the second band and the one after it,
       or for the edge classes 0, 1, 3 and 4. All 0 for a component whose SAO is off
   * - ``[25:23]``
     - ``alf_flag`` of components 2, 1, 0 (bit 23 is component 0), 0 for a component whose ALF is off
   * - ``[22:16]``
     - ``lcu_qp_delta``, 7-bit two's complement, 0 when ``qp_delta`` is 0 in CFG0

.. list-table:: Type 2, CU header (one per CU)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[127:124]``
     - 2
   * - ``[123:113]``, ``[112:102]``
     - CU x / 4, CU y / 4 within the picture
   * - ``[101:99]``, ``[98:96]``
     - log2 of width, log2 of height
   * - ``[95:93]``
     - Quad-tree depth
   * - ``[92:90]``
     - 0. Release 2.0 carried the multi-type-tree depth here
   * - ``[89:88]``
     - Prediction: 0 intra, 1 inter, 2 skip, 3 direct
   * - ``[87]``, ``[86]``, ``[85]``
     - UMVE, affine, DT. DT is 1 exactly when the partition shape ``[32:30]`` is not 0
   * - ``[84:83]``
     - ``inter_dir``: 0 for intra, skip and direct, else 1 list 0, 2 list 1, 3 bi
   * - ``[82:81]``, ``[80:79]``
     - ``ref_idx`` list 0, list 1
   * - ``[78:76]``
     - ``amvr_idx``
   * - ``[75:72]``
     - Merge index (``cu_skip_idx``, ``affine_merge_idx`` or ``umve_base_idx``)
   * - ``[71:69]``, ``[68:67]``
     - ``umve_step_idx``, ``umve_dir_idx``
   * - ``[66:61]``, ``[60:55]``, ``[54:49]``, ``[48:43]``
     - Luma intra mode of PU 0, 1, 2, 3 in the standard's PU order (0 where absent). An IPCM CU has mode 33
   * - ``[42:40]``
     - Chroma intra mode, with TSCPM as the standard numbers it
   * - ``[39:37]``
     - ``cbf_y``, ``cbf_u``, ``cbf_v`` (bit 39 is ``cbf_y``, the OR of the part bits ``[19:16]``)
   * - ``[36:33]``
     - Multi-type-tree depth, 0 to 10
   * - ``[32:30]``
     - Intra partition shape: 0 2Nx2N, 1 2NxhN (four horizontal strips), 2 2NxnU, 3 2NxnD, 4 hNx2N (four vertical
       strips), 5 nLx2N, 6 nRx2N
   * - ``[29:22]``
     - CU tag: count of CU header records within the slice modulo 256, the slice's first is 0
   * - ``[21:20]``
     - Tree type: 0 luma and chroma, 1 luma only, 2 chroma only (the chroma unit of a chroma-tree node)
   * - ``[19:16]``
     - ``cbf_y`` of transform parts 3 to 0 (bit 16 is part 0). A CU without a transform split has its ``cbf_y`` in bit
       16 alone. An intra CU with DT has four transform parts (the strips that the standard gives its shape), and a
       PBT CU its four quadrants
   * - ``[15]``
     - ``ipf_flag``
   * - ``[14]``
     - PBT transform split into four quadrants
   * - ``[13]``
     - Extended AMVR flag
   * - ``[12]``
     - SMVD flag
   * - ``[11]``, ``[10]``
     - IPCM raw planes: luma, chroma

.. list-table:: Type 3, MVD record (one per used list of an AMVP inter CU, one for a SMVD CU, after its CU header)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[127:124]``
     - 3
   * - ``[123]``
     - List
   * - ``[122:107]``, ``[106:91]``
     - MVD x and y of control point 0, 16-bit two's complement
   * - ``[90:75]``, ``[74:59]``
     - MVD x and y of control point 1 (0 when the CU is not affine)
   * - ``[58:51]``
     - CU tag

.. list-table:: Type 4, slice end (one per slice command, last record of the slice)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[127:124]``
     - 4
   * - ``[123:120]``
     - Error code, 0 for none
   * - ``[119:112]``
     - Slice count since the core's reset, modulo 256 (the first slice is 0)


Coefficient decoder handoff
===========================

At each CU with a residual (any cbf is 1) or with raw IPCM planes the block sends the engine state after the CU's last
header bin on ``coef_tx`` and stops decoding. The coefficient decoder decodes the residual from the same
arithmetic-coded stream and returns the state after it on ``coef_rx``. At most one handoff is outstanding.

- ``coef_tx_valid`` rises in the cycle after the CU's last header bin and stays 1 with the same data until the
  transfer.
- Integration requirement: the coefficient decoder holds ``coef_tx_ready`` at 1 in every cycle in which no handoff is
  outstanding, so the transfer happens in the cycle in which ``coef_tx_valid`` rises. The block stays correct with any
  ``coef_tx_ready`` and waits for it, but the throughput limits of the specification hold only under this
  requirement, because cycles in which ``coef_tx_valid`` waits count as LCU time.
- A handoff is outstanding from the cycle after the ``coef_tx`` transfer up to and including the cycle of the
  ``coef_rx`` transfer. ``coef_rx_ready`` is 1 in exactly those cycles and 0 in every other cycle, so ``coef_rx_valid``
  before a handoff waits.
- In the cycle after the ``coef_rx`` transfer the block loads R and V and moves its bit window to P. The next bin is
  decoded in the cycle after that.
- ``coef_tx_valid`` and ``coef_rx_ready`` are 0 while the core is in reset. A core reset abandons an outstanding
  handoff, and the coefficient decoder is reset with the core.

.. list-table:: ``coef_tx_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[8:0]``
     - R
   * - ``[17:9]``
     - V
   * - ``[49:18]``
     - P, the position of the next stream bit not yet read into V, counted from bit 63 of the slice's first word
   * - ``[54:50]``, ``[59:55]``
     - CU x / 4, CU y / 4 within the LCU
   * - ``[62:60]``, ``[65:63]``
     - log2 of CU width, log2 of CU height (2 to 7)
   * - ``[66]``
     - Intra CU
   * - ``[70:67]``
     - ``cbf_y`` of transform parts 3 to 0 (bit 67 is part 0), as in the CU header record's ``[19:16]``
   * - ``[71]``, ``[72]``
     - ``cbf_u``, ``cbf_v``
   * - ``[75:73]``
     - Transform split: 0 none, 1 to 6 the DT shapes of the CU header record's ``[32:30]``, 7 PBT quadrants
   * - ``[77:76]``
     - Raw IPCM planes: bit 76 luma, bit 77 chroma
   * - ``[83:78]``
     - Luma intra mode of PU 0 (0 for inter)
   * - ``[84]``
     - Sample precision of the raw IPCM samples: 1 for 10 bits, 0 for 8 bits (SEQ0's bit depth, in every handoff)
   * - ``[87:85]``
     - 0
   * - ``[95:88]``
     - CU tag

.. list-table:: ``coef_rx_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[8:0]``
     - R
   * - ``[17:9]``
     - V
   * - ``[49:18]``
     - P after the residual
   * - ``[95:88]``
     - CU tag of the handoff
   * - other bits
     - Reserved, ignored

The picture position of a CU is in its CU header record, which carries the same tag. The residual of a CU covers its
luma block when a ``cbf_y`` bit is 1 and, in 4:2:0, two chroma blocks of half its width and height where ``cbf_u`` or
``cbf_v`` is 1. Below a chroma-tree split the handoffs come in decoding order: each luma-only CU with ``cbf_y`` 1 hands
off its luma block alone, and then the node's chroma unit, if a chroma cbf is 1, hands off the two chroma blocks of the
node with ``cbf_y`` 0. Its intra bit follows the node's last luma CU, and its luma mode field is 0. Every CU with a side
of 4 pixels is luma only, so no chroma block is under 4 pixels a side.

A luma-only CU has ``cbf_u`` and ``cbf_v`` 0 and chroma intra mode 0, and codes its other fields as any CU. A chroma
unit's record gives the node's position, size and depths, prediction 0 (intra) when the node's last luma CU is intra
and 1 (inter) otherwise, the chroma intra mode (0 when inter), ``cbf_u`` and ``cbf_v``, and its own tag. Its
``cbf_y`` bits, luma modes, inter fields and ``ipf_flag`` are 0. For a DM chroma mode, reconstruction takes the luma
mode of the last prediction unit of the node's last luma CU (the unit that covers the node's bottom-right 4x4 unit)
from that CU's record. The chroma residual takes the QP of its LCU, as every
residual does.

An IPCM CU is a 2Nx2N intra CU with luma mode 33 (SEQ0.ipcm set). Its luma samples are raw, and so are its chroma
samples when its chroma mode is DM. It codes no luma cbf, and no chroma cbf with DM chroma, and it always hands off:
``coef_tx_data[77:76]`` (and the record's ``[11:10]``) name the raw planes, and a CU whose chroma is not DM may add a
chroma residual. The coefficient decoder decodes the terminating bin, reads the raw samples from the next multiple of 8
bits as the standard places them, at the sample precision that ``coef_tx_data[84]`` gives, and restarts the
arithmetic decoder after them. It
returns that state, so P lies past the raw samples. Below a chroma-tree split the rule holds across the split: a chroma
unit whose node's last luma CU is IPCM and whose chroma mode is DM codes no cbf and hands off the node's raw chroma.
While such a handoff is outstanding the block moves its bit window past the raw samples, one word a cycle, so that
the return is a pointer move however large the CU. The raw length that it skips is the CU's luma area for raw luma
plus half that area for raw chroma, times 8 or 10 bits, counted from the sent P.

The returned state is the bad-position error (code 2) when its tag differs from the sent tag, when P is less than the
sent P (for a handoff with raw planes, less than the sent P plus the raw length), or when P lies past the end of the
slice's last word. The block does not check R and V.


Error codes
===========

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Name
     - Condition
   * - 0
     - none
     - The slice ended with its terminating bin after its last LCU, on the ``bs_last`` word
   * - 1
     - overrun
     - The engine needs a bit past the slice's last word (a truncated slice, or ``bs_last`` too early). Raised by the
       first renormalization or bypass read that takes such a bit, and no bin is decoded after it
   * - 2
     - bad position
     - A returned ``coef_rx`` state has a wrong tag, or a position behind the sent one (behind the end of the raw
       samples after a handoff with raw IPCM planes) or past the slice's last word
   * - 3
     - missing end
     - ``end_of_slice_flag`` is 0 after the slice's last LCU (by ``lcu_count``), or 1 before it
   * - 4
     - trailing data
     - ``end_of_slice_flag`` is 1, but the word that holds the slice's last bit did not come with ``bs_last``
   * - 5
     - unsupported
     - The command holds a sequence field outside the range that SEQ0 and SEQ1 give (for example an LCU other than
       128x128, a ``max_dt_size`` code of 3, a bit depth other than 8 or 10, or more than 8 HMVP candidates). The
       slice ends at once and decodes no bin

An error ends the slice at the first bin that meets it. The block writes the slice end record with the code and
discards stream words through the ``bs_last`` word. It returns the status with the error once the record has entered
the header FIFO and the ``bs_last`` word has been discarded. The consumer can therefore take the slice end record while
words of the slice are still to come, but STATUS shows the slice busy until its ``bs_last`` word has been taken. The
block is then ready for the next command.

A command with an unsupported field (code 5) is a slice like any other: its words up to its ``bs_last`` word are
discarded, its slice end record is the only record it writes, it makes no handoff, and it counts in the slice counts of
STATUS and of the slice end records, so the next command starts on its own words. Its START was accepted, so it is
not refused: it sets neither STATUS.refused nor IRQ_STATUS bit 2. It finishes like any error slice, once its
``bs_last`` word has been taken, with STATUS done, error and code 5 and IRQ_STATUS bits 0 and 1. Parameters outside the
ranges given
for CFG0 to CFG2 are not checked. The slice then decodes wrongly and ends with some code, and the block stays
responsive.


AHB register slave
==================

Transfers
---------

The slave takes an address phase at an ``hclk`` edge where ``hsel`` is 1, ``htrans`` is NONSEQ or SEQ and ``hready``
is 1. While ``hready`` is 0 no address phase is taken.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transfer
     - Response
   * - Write to a mapped address
     - No wait state, OKAY. The register takes ``hwdata`` at the ``hclk`` edge after the one that ends the data phase
   * - Read of a mapped address
     - One wait state. ``hreadyout`` is 0 in the first data-phase cycle and 1 with ``hrdata`` and OKAY in the second.
       ``hrdata`` holds the value that the register takes at the edge that ends the first data-phase cycle, so a read
       directly after a write returns the new value
   * - Any access to an unmapped address
     - Two-cycle ERROR: ``hreadyout`` 0 and ``hresp`` 1, then ``hreadyout`` 1 and ``hresp`` 1. No effect
   * - IDLE or BUSY
     - No wait state, OKAY
   * - Write to a read-only register
     - No wait state, OKAY, no effect

Registers are word aligned and decoded on ``haddr[11:2]``. ``haddr[1:0]`` and ``hsize`` are ignored, so a sub-word
access acts on the whole word, and a sub-word write writes all 32 bits of ``hwdata``. ``hrdata`` is specified only in
the last data-phase cycle of a read. ``hresp`` is 0 outside an ERROR response. Mapped addresses are 0x000 to 0x02C.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4156_5333
     - Block identifier
   * - 0x004
     - CTRL
     - WO
     - reads 0
     - Bit 0 START: writing 1 sends the slice command held in CFG0 to CFG2, SEQ0 and SEQ1. Writing 0 and the other
       bits have no effect
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - Slice status (fields below)
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - Interrupt events (fields below)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - Bits 2:0 enable the bits of IRQ_STATUS
   * - 0x014
     - CFG0
     - RW
     - none
     - Slice type and tool enables
   * - 0x018
     - CFG1
     - RW
     - none
     - First LCU and picture width
   * - 0x01C
     - CFG2
     - RW
     - none
     - LCU count and picture height
   * - 0x020
     - PERF0
     - RO
     - 0x0000_0000
     - Throughput maxima of the last finished slice
   * - 0x024
     - PERF1
     - RO
     - 0x0000_0000
     - Cycles of the last finished slice outside residual decoding
   * - 0x028
     - SEQ0
     - RW
     - none
     - Sequence tool enables, HMVP candidates, ``max_dt_size`` and sample bit depth
   * - 0x02C
     - SEQ1
     - RW
     - none
     - LCU size and split parameters

"Reset" is the value after ``hresetn``. CFG0 to CFG2, SEQ0 and SEQ1 (the parameter registers) have no reset. They read
unknown until written and keep their values through an AHB reset. Bits not listed in the field tables read 0 and ignore
writes.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - busy
     - 1 from the cycle after an accepted START until the cycle in which that slice's status is written, or in which
       the command is dropped. After an AHB reset, also 1 while the core reports a slice in flight
   * - 1
     - done
     - Set when a slice's status is written, with or without error. Cleared when a START is accepted
   * - 2
     - error
     - Written with each slice's status: 1 when that slice's code is not 0, else 0, so it describes the last finished
       slice only. Cleared when a START is accepted
   * - 3
     - aborted
     - Set when a core reset drops a pending command or a slice in flight. Stays set until the next accepted START
   * - 4
     - refused
     - Set when a START is refused. Stays set until the next accepted START, also across later slice ends
   * - 11:8
     - code
     - Error code of the last finished slice, written with its status. Cleared when a START is accepted
   * - 31:16
     - slices
     - Slices finished since the AHB reset (with or without error), modulo 65,536. Dropped commands do not count

.. list-table:: IRQ_STATUS and IRQ_ENABLE
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Event
   * - 0
     - A slice finished (with or without error)
   * - 1
     - A slice finished with an error
   * - 2
     - A command was aborted, or a START was refused

An IRQ_STATUS bit is set by its event and cleared only by writing 1 to it. Bit 0 is set for every finished slice,
error slices included, so an error slice sets bits 0 and 1. An accepted START clears no IRQ_STATUS bit. ``irq`` is a
register, set in each cycle to the OR of (IRQ_STATUS and IRQ_ENABLE) of the cycle before, and 0 while ``hresetn`` is 0.

.. list-table:: CFG0
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Range
   * - 1:0
     - ``slice_type``
     - 0 I, 1 P, 2 B
   * - 4:2
     - ``num_ref_l0``
     - 1 to 4
   * - 7:5
     - ``num_ref_l1``
     - 1 to 4
   * - 8
     - ``sao``
     - 1 when the slice turns SAO on for luma
   * - 9
     - ``alf``
     - 1 when the picture turns ALF on for luma, so that every LCU codes its luma ``alf_flag``
   * - 10
     - ``qp_delta``
     - 1 when the slice QP is not fixed, so that every LCU codes ``lcu_qp_delta``
   * - 15
     - ``alf_cb``
     - 1 when the picture turns ALF on for Cb
   * - 16
     - ``alf_cr``
     - 1 when the picture turns ALF on for Cr
   * - 17
     - ``sao_cb``
     - 1 when the slice turns SAO on for Cb
   * - 18
     - ``sao_cr``
     - 1 when the slice turns SAO on for Cr
   * - 19
     - ``smvd_slice``
     - 1 when the slice's two references lie at opposite distances, the condition of SMVD that the block cannot derive.
       Read only in B slices with SEQ0 ``smvd`` set

Bits 11 to 14 of CFG0 (release 2.0's ``affine``, ``umve``, ``dt`` and ``amvr``) read 0 and ignore writes. These tools
are enabled in SEQ0.

SEQ0 and SEQ1 hold the fields of the sequence header that reach the CU syntax. Software writes them from the sequence
header before the first slice of a sequence and may leave them unchanged between slices. A command with a field outside
the range below ends at once with error code 5 (unsupported). Tool enables are the header's flags, the HMVP count,
``max_split_times`` and the bit depth are values, and the sizes and the ratio are log2 of the value (``max_dt_size``
less 4), as the tables give.

.. list-table:: SEQ0
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Range
   * - 0
     - ``affine``
     - 1 enables the tool
   * - 1
     - ``umve``
     - 1 enables the tool
   * - 2
     - ``amvr``
     - 1 enables the tool
   * - 3
     - ``ext_amvr``
     - 1 enables the extended AMVR (EMVR) flag
   * - 4
     - ``smvd``
     - 1 enables the tool
   * - 5
     - ``ipcm``
     - 1 enables the tool
   * - 6
     - ``ipf``
     - 1 enables the tool
   * - 7
     - ``tscpm``
     - 1 enables the tool
   * - 8
     - ``dt``
     - 1 enables intra DT
   * - 9
     - ``pbt``
     - 1 enables the tool
   * - 15:12
     - ``num_of_hmvp_cand``
     - 0 to 8
   * - 17:16
     - log2(``max_dt_size``) - 4
     - 0 to 2 (16, 32, 64)
   * - 23:20
     - Sample bit depth
     - 8 or 10: the sample precision of the sequence header, not the encoding precision

.. list-table:: SEQ1
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Range
   * - 2:0
     - log2 of the LCU size
     - 7 only
   * - 6:4
     - log2(``min_qt_size``)
     - 2 to 7
   * - 10:8
     - log2(``max_bt_size``)
     - 2 to 7
   * - 14:12
     - log2(``max_eqt_size``)
     - 3 to 6
   * - 18:16
     - log2(``max_part_ratio``)
     - 2 to 5
   * - 23:20
     - ``max_split_times``
     - 6 to 13

.. list-table:: CFG1 and CFG2
   :header-rows: 1
   :widths: 18 30 52

   * - Bits
     - Field
     - Range
   * - CFG1 5:0
     - ``first_lcu_x``
     - Below ``pic_width_lcu``
   * - CFG1 13:8
     - ``first_lcu_y``
     - Below the picture's LCU rows, ceil(``pic_height8`` / 16)
   * - CFG1 22:16
     - ``pic_width_lcu``
     - 1 to 60
   * - CFG2 15:0
     - ``lcu_count``
     - 1 to 2,040, and the slice must end inside the picture
   * - CFG2 25:16
     - ``pic_height8``
     - 1 to 540 (picture height in 8-pixel units)

.. list-table:: PERF0 and PERF1
   :header-rows: 1
   :widths: 18 30 52

   * - Bits
     - Field
     - Meaning
   * - PERF0 15:0
     - ``lcu_cycles_max``
     - Saturates at 65,535
   * - PERF0 23:16
     - ``cu_gap_max``
     - Saturates at 255
   * - PERF0 31:24
     - ``cu_gap_raw_max``
     - Saturates at 255
   * - PERF1 31:0
     - Slice cycles
     - Saturates at 2\ :sup:`32` - 1

The figures are defined in the specification (Throughput, Definitions). They belong to the same snapshot as STATUS. A
maximum reads its top value once any interval of the slice reaches it.


Command and status
==================

Software runs a slice as follows:

#. Read STATUS until busy is 0.
#. Write CFG0, CFG1 and CFG2, and SEQ0 and SEQ1 where the sequence changes.
#. Write CTRL with bit 0 set. The START is accepted when busy is 0 and the core is not in reset.
#. From the next cycle STATUS reads busy 1 and done, error, aborted, refused and code 0. The slice count, PERF0, PERF1
   and IRQ_STATUS keep their values.
#. When the slice ends, and for an error slice once its ``bs_last`` word has been taken, in one ``hclk`` cycle busy
   falls, done and slices are updated, error and code are set from the slice, PERF0 and PERF1 are written, and
   IRQ_STATUS bit 0 (and bit 1 for an error) is set. ``irq`` follows in the next cycle if enabled.

With ``clk`` at 850 MHz and ``hclk`` at 400 MHz, STATUS is written at the fourth ``hclk`` edge after the ``clk`` edge
at which the slice end record enters the header FIFO, at the latest. For an error slice the count starts at the later
of that edge and the edge at which its ``bs_last`` word is taken. The core sends the status two ``clk`` edges after
that edge, and the request crosses to ``hclk`` through a two-stage synchronizer. A status request also waits until
the acknowledge of the previous slice's status has been withdrawn, which is at most 19 ns after that status was
written. Only a code 5 command started at once behind the previous slice ends that soon. A status that has not come
within these bounds is lost, which only an AHB reset does (AHB reset alone).

A START while busy is 1, or while the core is in reset as seen from ``hclk``, is refused. Refused sets STATUS.refused
and IRQ_STATUS bit 2 and changes nothing else, and the slice in flight is not affected.

The parameter registers (CFG0 to CFG2, SEQ0 and SEQ1) are locked while a command accepted since the last AHB reset is
pending or its slice is in flight. A write to them then completes with OKAY and has no effect, and a read returns the
value written before the START. The lock starts with the START itself, so a write whose data phase directly follows
the START's data phase is dropped as well. A slice therefore always runs on the values written before its START, and
a value written while it runs never reaches it nor any later slice. Software that needs another value writes it again
after busy has fallen. One case differs from STATUS.busy: after an AHB reset, busy reads 1 while a slice started
before the reset is still in flight, but the parameter registers are not locked by it, because the core captured that
slice's parameters long before. A START is still refused then.

The slice end record and STATUS.done are independent. STATUS may show done before the consumer has taken the slice end
record, and the order between the two is free.

Resets
======

``rst_n`` asserts the core reset asynchronously, and every core register takes it at the next ``clk`` edge. The core
is therefore in reset from the first ``clk`` edge after ``rst_n`` falls, however short the pulse. It leaves reset two
``clk`` edges after ``rst_n`` rises (three when ``rst_n`` rises within the recovery time of an edge), and the first edge
at which it runs is the next one. In scan mode ``rst_n`` drives the core reset directly, with no edge of delay. The AHB
slave is in reset at every ``hclk`` edge at which ``hresetn`` is 0.

.. list-table:: Outputs in reset
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Value
   * - ``bs_ready``, ``hdr_valid``, ``coef_tx_valid``, ``coef_rx_ready``
     - 0 from the first ``clk`` edge after ``rst_n`` falls until the first edge at which the core runs. ``bs_ready``
       rises at that edge, the others stay 0 until a transfer is due
   * - ``hreadyout``
     - 1 while ``hresetn`` is 0
   * - ``hresp``, ``irq``
     - 0 while ``hresetn`` is 0

Core reset alone
----------------

- The slice in flight, its records in the FIFO, an outstanding handoff and the words in the front end are abandoned.
  The neighbors on ``clk`` are reset with the core.
- AHB reads and writes complete normally.
- The AHB side sees the core reset two or three ``hclk`` edges after it begins, and for at least two ``hclk`` cycles
  however short it is. If a command is pending or a slice is in flight, in one cycle busy falls, STATUS.aborted is set
  and IRQ_STATUS bit 2 is set.
- A START is refused from then until the AHB side sees the core out of reset. The core clears its reset flag at the
  first ``clk`` edge at which the reset has ended, the AHB side's copy of the flag has come back to ``clk`` and no
  command request is in view, and the AHB side sees it clear two or three ``hclk`` edges later. With ``clk`` at
  850 MHz and ``hclk`` at 400 MHz, after a core reset of at least 13 ns that met no pending command, that first
  ``clk`` edge comes at most four ``clk`` periods (4.7 ns) after ``rst_n`` rises, before the third ``hclk`` edge. A
  START whose data phase ends at the sixth ``hclk`` edge after ``rst_n`` rises, or later, is therefore accepted. After a
  shorter reset the flag clears at the first ``clk`` edge at which the core runs and its copy has come back: at most
  the later of four ``clk`` periods (4.7 ns) after ``rst_n`` rises and four ``clk`` periods and three ``hclk`` periods
  (12.2 ns) after ``rst_n`` falls. The AHB side sees it clear two or three ``hclk`` edges after that.
- A START whose data phase falls in the synchronizer's uncertain cycle at the start of a core reset is either refused or
  accepted and then aborted. At the end of a core reset it is either refused or accepted and run. It is never lost,
  repeated or run on other parameters.
- If the status of a slice and a core reset meet, the slice is reported either done or aborted, never both and never
  neither.
- The slice count in slice end records restarts at 0.

AHB reset alone
---------------

- STATUS (every field, the slice count included), IRQ_STATUS, IRQ_ENABLE, PERF0 and PERF1 return to 0, and ``irq``
  is 0. CFG0 to CFG2, SEQ0 and SEQ1 keep their values. No transfer is taken while ``hresetn`` is 0, and a transfer in
  the first cycle after it rises is taken normally.
- A slice in flight completes on its captured parameters. If the AHB side is out of reset when its status returns, the
  status is written as usual (slices reads 1). If the AHB side is in reset then, the status is lost and the core does
  not wait for it. If a START has been accepted since the AHB reset, the old slice's status is dropped, and STATUS
  reports only the new command.
- After the AHB reset, busy reads 1 while the core reports a slice in flight, and falls when its status is written.
- A command whose request is pending at the AHB reset runs once on its parameters or not at all. Which of the two
  depends on the synchronizers.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Case
     - Outcome
   * - IRQ_STATUS write of 1 to a bit, and a new event on that bit at the edge at which the write takes effect
     - The bit stays set
   * - IRQ_STATUS write, and an event on another bit at the edge at which the write takes effect
     - Both take effect
   * - IRQ_ENABLE write, and an event at the edge at which the write takes effect
     - Both take effect, ``irq`` follows one cycle later
   * - START whose data phase ends at the edge where busy falls
     - Refused (busy is judged before the edge)
   * - START while busy, or while the core is in reset
     - Refused, STATUS.refused and IRQ_STATUS bit 2 set, nothing else changes
   * - Status of a finished slice in the same cycle as a refused START
     - Both take effect (done and refused are set)
   * - CFG0 to CFG2, SEQ0 or SEQ1 write while busy, or at the edge where busy falls
     - OKAY, no effect, except after an AHB reset (Command and status). The slice in flight and later slices run on
       the old value until it is written again with busy 0, and a read returns the old value
   * - CFG0 to CFG2, SEQ0 or SEQ1 write with its data phase directly after a START's data phase
     - OKAY, no effect. The started command runs on the value written before it
   * - Parameter write followed directly by START
     - The START uses the written value
   * - Read of a register directly after a write to it
     - Returns the value after the write (IRQ_STATUS after the clear, CTRL 0)
   * - STATUS, PERF0, PERF1 or IRQ_STATUS read while a status is written
     - The whole old or the whole new value, never a mix. Two registers read one after the other may come from
       different slices, so software reads them after done and before the next START
   * - Command request and core reset
     - Aborted or refused, as listed under Core reset alone
   * - Command request and AHB reset
     - Runs once or not at all
   * - Status request and AHB reset
     - Status lost, core not blocked
   * - Status request and core reset
     - Done or aborted, exactly one
   * - ``coef_rx_valid`` before a handoff is outstanding
     - Waits until ``coef_rx_ready`` is 1
   * - Next slice's words and its START
     - Order free. Words after ``bs_last`` wait in the six-word input queue until the command is captured
   * - Slice end record leaving the FIFO and STATUS.done
     - Order free
   * - Core reset with ``hdr_valid``, ``coef_tx_valid`` or ``bs_valid`` high
     - No transfer in reset. The records, the handoff and the words are abandoned, and the neighbors are reset with
       the core


Changes against release 2.0
===========================

Release 3.0 decodes the whole CU syntax of the Main profile, with the coding tools that release 2.0 required off
(specification, Syntax and binarization). The ports and their timing are those of release 2.0, and so are the LCU
header, slice end and ``coef_rx`` formats. The changes are:

- SEQ0 (0x028) and SEQ1 (0x02C) carry the sequence fields. Like CFG0 to CFG2 they have no reset, keep their values
  through an AHB reset, are captured with the command and are locked while it is pending or in flight. Software
  writes them from the sequence header. A command issued before they were ever written runs on unknown values and may
  end with code 5 (unsupported).
- CFG0 bits 11 to 14 are retired and read 0. Affine, UMVE, AMVR and DT are enabled in SEQ0 instead, so software that
  wrote them into CFG0 must write SEQ0. CFG0 bit 19 is the new ``smvd_slice``.
- Error code 5 (unsupported) ends a command with an unsupported sequence field at once. It is a finished slice with an
  error, not a refused START.
- The ID register keeps its value (0x4156_5333). Software tells the releases apart by a read of SEQ0 (0x028), which
  release 2.0 answers with ERROR, since its map ends at 0x024, and release 3.0 with OKAY. A driver of release 2.0 that
  writes the tool enables into CFG0 bits 11 to 14 gets every tool off on release 3.0, and its commands run on whatever
  SEQ0 and SEQ1 hold.
- CU header records move the multi-type-tree depth from ``[92:90]`` to ``[36:33]``, because ``max_split_times`` up to
  13 allows a depth of 10. They gain the intra partition shape ``[32:30]``, ``cbf_y`` per transform part ``[19:16]``,
  ``ipf_flag``, PBT, the extended AMVR and SMVD flags and the raw IPCM planes ``[15:10]``. The four luma mode fields
  hold the modes of the DT units, mode 33 is IPCM, and the chroma mode includes TSCPM.
- A SMVD CU writes one MVD record (list 0) where a bi-predicted CU writes two.
- ``coef_tx_data`` carries the CU position within its LCU in place of the picture position, which the CU header
  record with the same tag gives, and gains ``cbf_y`` per transform part, the transform split, the raw IPCM planes and
  the sample precision of the raw samples (bit 84). The fields that release 2.0 had above bit 49 all move.
- A CU with raw IPCM planes hands off even when every cbf is 0, and its returned position lies past the raw samples.
  A position behind their end is the bad-position error.
- The coefficient decoder must hold ``coef_tx_ready`` at 1 whenever no handoff is outstanding for the throughput limits
  to hold.
- A 128x128 node of a P or B slice can split by a binary split where ``max_bt_size`` is 128. Its 64x128 halves, like
  every 128x64 node, split by binary splits at any ``max_bt_size``, as the standard's split check allows, and nodes of
  128x32 and 128x16 split where ``max_bt_size`` is 128. Intra CUs can use every DT shape that the standard's DT test
  allows. Records of 64x128 CUs and of DT units therefore appear that release 2.0 never wrote.

Changes against release 1.0
===========================

Release 2.0 splits a node that crosses the picture's lower edge as the reference decoder does (specification, The
picture's lower edge), and it codes the chroma of a chroma-tree node once, after the node's luma (specification,
Chroma tree). The ports, their timing and the registers are those of release 1.0, and so are the record formats
except for the tree-type field. What the records and handoffs carry changes as follows:

- CUs of 128x64, 128x32 and 128x16 can occur in the last LCU row of a picture. Their records give log2 sizes of 7 and
  6, 5 or 4 in the fields that release 1.0 already has.
- In an I slice the LCU that crosses the lower edge can be one 128x128 CU. Its record gives its full size, and its
  residual handoff covers the whole 128x128 block, part of which lies below the picture. The reconstruction pipeline
  and the coefficient decoder take what lies inside the picture.
- A 128x8 CU can occur only in a stream that no conforming encoder writes while ``max_part_ratio`` is under 16 and
  ``max_bt_size`` under 128, and the block then reports it like any other CU. With a ``max_bt_size`` of 128 a 128x8
  node is split vertically without a bin, and with a ``max_part_ratio`` of 16 or more it can be a CU.
- CU header records carry the tree type in bits ``[21:20]``, which release 1.0 left 0. A record with 0 there is a CU
  of release 1.0's kind.
- Every CU with a side of 4 pixels, and every CU below a chroma-tree split, is luma only: its record has ``cbf_u``,
  ``cbf_v`` and the chroma mode 0, and its handoff, if any, carries its luma block alone.
- After the last luma-only CU of such a node comes one chroma-unit record (tree type 2) with its own tag, so tags
  count these records too. Its handoff, if it has a chroma cbf, carries the node's two chroma blocks with ``cbf_y`` 0
  after the luma handoffs of the node's CUs. A chroma block is never under 4 pixels a side, where release 1.0 handed
  over 2x2 to 2x16 blocks.

Release 2.0 took only streams with the split parameters that release 1.0 supports: LCUs of 128x128, a minimum CU of
4, an aspect ratio of at most 8, six split levels, a minimum quad-split node of 8, and binary and extended-quad splits
up to 64x64 (``max_bt_size`` and ``max_eqt_size`` of 64). Release 3.0 reads them from SEQ1.
