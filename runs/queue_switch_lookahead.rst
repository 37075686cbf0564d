Queue switch, first attempt: two requests looked up ahead
=========================================================

At the built staging depth of 9 the requirements allow no idle output cycle
at a queue switch. The frozen egress looked up one request ahead of the
output and fetched the cursor block's next-pointer entry only once the
lookup result was in the pending slot. The testbench latency run,
measuring from the last beat of one grant to the last beat of the next as
*Transmit buffer interface*, Read request and egress, now states, failed on
the frozen RTL (commit ``41059ff``) with these lines::

   ERROR at cycle 633: switches at offsets 0, 48 and 63: 1 idle cycles from the last
     beat of queue 20 (offset 0, 8 beats) at cycle 540 to the last beat of queue 21
     (offset 48, 9 beats, first beat at 541)
   ERROR at cycle 6950: four-beat grants of eight queues: 2 idle cycles from the last
     beat of queue 112 (offset 0, 4 beats) at cycle 6701 to the last beat of queue 113

Cause
-----

A probe of the egress and the queue manager showed two causes.

* Queue 21's grant started in word 3 of block 6. In its first cycle it asked
  port B for the entry of the successor, block 7, but the transmit update of
  queue 20's grant, which had ended at a block end, took port B in that cycle
  to move its cursor to the next block. The read left one cycle later, block
  7's first word could not be sent ahead, and one output cycle stayed idle.
* With one request looked up ahead, a lookup issued only once the pending
  slot was empty. A lookup takes three cycles from issue to result, and a
  four-beat grant leaves four, so grants of four beats outran it whenever the
  queue manager gave a cycle to an enqueue or an update first.

Change
------

The egress holds a queued grant behind the pending one, so two requests are
looked up ahead of the output. For each waiting grant it reads the
next-pointer entries of the cursor block and of its successor in free port B
slots, so that a grant starting from the pending slot knows its first two
blocks. A lookup of a queue that has an earlier grant ahead continues from
the grant just ahead when that grant is of its queue, and otherwise waits
until the earlier grant's transmit update has reached the queue manager. The
command hold takes one signal from the egress that covers the active,
pending and queued grants, the lookups in flight and a waiting request.

Result
------

The latency run was repeated with the final testbench on this first version
(the egress change of this record without the fixes of the review record).

.. list-table::
   :header-rows: 1

   * - Figure (latency run, depth 9)
     - Frozen RTL
     - First attempt
   * - ``switch_idle_cycles`` (limit 0)
     - 1
     - 1
   * - ``block_switch_idle_cycles`` (limit 0)
     - 2
     - 0
   * - ``switch_idle_short_cycles`` (stated limit 4)
     - 4
     - 4
   * - ``read_latency_cycles``
     - 7
     - 7

The first attempt also sent wrong data in the zero-budget case::

   ERROR at cycle 4563: beat data 155b24a3... wrong in lane 0 (expected 76) at byte 0 of a
     grant of queue 1

Both misses were found by a review of the change and by that directed case,
and the second attempt (queue switch review record) fixes them. The
testbench cases were run with Verilator; the four-state simulator was not
run on this version.
