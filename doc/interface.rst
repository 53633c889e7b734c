Lodos-TU interface
==================

This is what you see at the ports of ``lodos_tu`` and of the hardened slice
``lodos_slice``, and what happens where two requests meet on one resource.
Formats, arithmetic and the rules of acceptance are in the specification
(*Lodos-TU specification*), and are not repeated here.

Top ports
---------

=============  =====  =====  ======  =========================================
Port           Dir    Bits   Edge    Contents
=============  =====  =====  ======  =========================================
``clk``        in     1      west    core clock, at mid-height
``rst_n``      in     1      north   synchronous reset, active low
``scan_en``    in     1      north   scan enable, high in mode ``shift``
``scan_in``    in     20     north   chain inputs, 4 a slice and 4 in the top
``scan_out``   out    20     north   chain outputs
``w_valid``    in     1      west    a beat is offered
``w_ready``    out    1      west    the block accepts a beat at the next edge
``w_data``     in     128    west    one beat
``e_valid``    out    1      east    a write or a response is present
``e_kind``     out    2      east    1 tap update, 2 tap preset, 3 response
``e_index``    out    7      east    update cycle, 0 to 95
``e_data``     out    384    east    24 taps of 8-bit I and Q, or a response
=============  =====  =====  ======  =========================================

Scan chain n of slice s is ``scan_in[4s + n]`` to ``scan_out[4s + n]``, and
top chain n is ``scan_in[16 + n]`` to ``scan_out[16 + n]``. In mode ``func``
``scan_out`` carries no information and must be ignored. The base, final,
readback and count revisions have exactly these ports at exactly the same
places.

Settings
--------

Each packet's response tells you whether it was applied. In the base and
final revisions the settings are not readable. In the readback revision you
read them with a packet of type 5 (settings read), which changes nothing.

============  =====  ========  ============================  ==================
Setting       Bits   Default   Changed by                    Read in ``e_data``
============  =====  ========  ============================  ==================
step shift K  4      8         packet type 1                 bits 23 to 20
freeze mask   36     0         packet type 2                 bits 59 to 24
leakage S     5      0 (off)   packet type 4, final          bits 64 to 60
                               revision
============  =====  ========  ============================  ==================

A preset packet changes no setting. It owes a preset slot that carries the
packet's own tap P and values. The default preset after reset uses P = 32,
I = 2^22 and Q = 0.

In the readback revision the response of a read has the read packet's tag,
type 5, status 0 and kind 3 in bits 19 to 0, as every response does. Filter (o, i) is frozen when bit
24 + 6o + i is set, and S is given as stored (0 for off, or 10 to 17). Every
other bit of ``e_data``, and ``e_index``, is zero. The base and final
revisions, and the 1.1 GHz grade without the readback, answer type 5 with
status 1 and every bit above 19 zero, as they answer any unknown type.

A read shows the settings in force as its response enters the east capture
register. If the response is on the east pins in the cycle after edge E
(``e_valid`` high after edge E), it shows every setting packet accepted at
the west pins up to edge E - 3 and none accepted after it. For a read
accepted at edge A whose response the sequencer issues at once, at edge
A + 1, E is A + 11, so setting packets accepted up to edge A + 8 show. To read
a given state, send no setting packet until the response is back. The
specification derives this edge (*Lodos-TU specification*, section
"Settings readback").

Update count
------------

The count revision adds an update count to the response of a settings read.
The count is 16 bits wide and counts, modulo 2^16, the update slots whose
last write (``e_kind`` 1, ``e_index`` 95) has left on the east link since
the last reset. Preset slots are never counted, and a slot that a reset ends
before its last write leaves is not counted. It wraps from 65535 to 0.

A response to a packet of type 5 carries count bit i in ``e_data`` bit
B(i). Every other bit is as in the readback revision. The positions stand
beside the spare cells of the east strip that hold the count, so they are
not contiguous.

==========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
i           0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
B(i)        105  128  151  173  191  192  202  226  248  271  287  288  305  326  347  375
==========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

A response sampled on the east link at edge R carries the number of last
writes of update slots sampled on the east link at edges after the latest
reset's edge k + 2 (see the reset table in the specification) and before R.
Writes and responses leave one at a time, so a write is either before or
behind a response, never beside it. Responses to other packet types, and
every response in the base, final and readback revisions, have these bits
zero.

The count follows the write as it leaves, not the snapshot or the slot's
start. A snapshot dropped at the west link, a preset slot and a packet
change nothing. A reset clears the count at the same edges at which it
clears the east link's registers (k + 2 to j + 2), so a read accepted after
the reset shows 0 until the first update slot after it ends.

Slice ports
-----------

All slice ports except ``clk``, ``rst_n`` and the scan ports are registered
next to their pins (inputs) or driven straight from a register (outputs).
Times below are edges of ``clk`` at the slice. Let U be the edge at which
the slice samples ``ctl_start`` high.

===================  =====  =====  ======  ====================================
Port                 Dir    Bits   Edge    Contents
===================  =====  =====  ======  ====================================
``clk``              in     1      west    core clock
``rst_n``            in     1      west    the top's reset, registered once
                                           more in the slice
``scan_en``          in     1      west    scan enable
``scan_in``          in     4      west    chain inputs
``scan_out``         out    4      east    chain outputs
``smp_valid``        in     1      west    a sample beat is present
``smp_preload``      in     1      west    1 preload beat, 0 window beat
``smp_lane``         in     3      west    preload position k, 0 to L - 1
``smp_data``         in     72     west    six modes, as on the west link
``err_valid``        in     1      west    a quantized error beat is present
``err_lane``         in     3      west    error beat index k
``err_data``         in     60     west    mode o at bits 10o+9 to 10o; I in
                                           the low 5 bits, Q in the high 5
``ctl_start``        in     1      west    a slot starts
``ctl_preset``       in     1      west    1 preset slot, 0 update slot
``ctl_step``         in     4      west    step shift K of the slot
``ctl_freeze``       in     36     west    freeze mask of the slot
``ctl_leak``         in     5      west    leakage shift S of the slot, 0 off
``ctl_preset_tap``   in     6      west    preset tap relative to the
                                           slice's first tap, (P - 16s) mod 64
``ctl_preset_i``     in     24     west    preset I value
``ctl_preset_q``     in     24     west    preset Q value
``tap_valid``        out    1      east    a write is present
``tap_kind``         out    2      east    1 tap update, 2 tap preset
``tap_index``        out    7      east    update cycle c
``tap_data``         out    96     east    output mode o at bits 16o+15 to
                                           16o, 8-bit I in the low byte
===================  =====  =====  ======  ====================================

Every ``tap_`` output is zero while ``tap_valid`` is low.

Slot
  The ``ctl_`` values sampled with ``ctl_start`` at edge U hold for the whole
  slot, even while the next slot enters the pipeline. For an update slot the
  error beat with ``err_lane`` = L - 1 is sampled at edge U too.

Preset
  A slice has no index of its own, so the top sends slice s the preset tap
  as (P - 16s) mod 64. In update cycle c the slice writes the preset values
  to output mode o = c mod 6 when the value it received equals
  15 - (c div 6), and zero to every other tap.

Errors
  Error beats 0 to L - 2 of a snapshot are sampled at edges before U. Each
  replaces the staged beat of its lane. At edge U the active error bank
  takes the staged beats and the beat on ``err_data``, and keeps them to the
  slot's end.

Window
  Preload beats sampled at edges up to U - 1 form the first window of the
  slot, beat k at position k. A preload beat sampled at edge U or later
  belongs to the next slot. The window beat of group m (m = 1 to 15) is
  sampled exactly once, at an edge from U + 6m - 5 to U + 6m - 1, and the
  window slides at edge U + 6m. A window beat and a preload beat are never
  sampled at the same edge.

Writes
  Write c of the slot leaves the slice output register from edge U + 6 + c,
  so the top's east capture register samples it at edge U + 7 + c.

Where requests meet
-------------------

=================================  ==========================================
Requests                           Outcome
=================================  ==========================================
tap writes and responses on the    Never in the same cycle. The sequencer
east link                          issues one thing at a time, and a response
                                   takes an east cycle between two slots.
packets and slots                  A packet applies to every slot whose last
                                   beat is accepted after the packet. A last
                                   beat waits until every earlier packet has
                                   been answered.
update and preset slots on the     Slots run in the order the sequencer
tap memories                       starts them. A preset runs before any
                                   snapshot whose last beat is accepted after
                                   the preset packet.
reset and the tap memories         Reset ends the slot in flight, so some of
                                   its taps may be written and others not.
                                   The default preset that follows rewrites
                                   every tap before any update.
snapshot writes and preload reads  Preload reads use the bank that the next
on a bank                          snapshot is written to. A row is read only
                                   in a cycle after it was written, so the
                                   read returns the new beat.
window reads and snapshot writes   Never on one bank. A bank is written only
                                   after the slot that reads it has ended.
a dropped snapshot and its bank    The next snapshot reuses the bank and
                                   overwrites every row it reads.
two preset packets in a row        Each gets its own preset slot with its own
                                   values, in order.
responses and the response queue   Up to four responses are owed, oldest
                                   first. ``w_ready`` falls while four are
                                   owed.
a settings read and a setting      The read shows the setting packet if the
packet behind it                   packet is accepted up to edge E - 3, E
                                   being the edge after which the read's
                                   response is on the east pins, and the
                                   next read shows it otherwise.
a settings read with four          The read waits while ``w_ready`` is low.
responses owed                     Once accepted it counts as one of the
                                   four, and its response is issued in
                                   order behind the older ones.
a settings read and a last write   The response carries the count with the
on the east link                   slot if the last write is sampled before
                                   it, and without it otherwise (count
                                   revision).
a slot's last write and a reset    A last write sampled at edge k + 2 or
                                   earlier is counted and then cleared. Any
                                   later write of that slot is never sent.
a settings read and a reset        The reset drops the read's response as it
                                   drops any other. A read accepted after
                                   the reset shows the defaults and the
                                   setting packets accepted since.
=================================  ==========================================
