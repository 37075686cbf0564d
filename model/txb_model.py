"""Transaction-level reference model of the transmit buffer."""

BLOCK_BYTES = 64
WORD_BYTES = 16
LOWER_BLOCKS = 256
UPPER_BLOCKS = 256
COUNTER_LIMIT = 0xFFFF

# freed blocks serve a beat from this many edges after the acknowledge's response
FREE_SETTLE_CYCLES = 5

# edges from the first clk_core edge after the clk_reg edge that starts a POWER_DOWN
# write (edge 1) to the drain's start (edge 5), in simulation
DRAIN_START_EDGES = 4

# FREE_COUNT leaves out the blocks that ingress holds for the next SDUs
INGRESS_HELD_BLOCKS = 2

# an accepted BIST_START keeps the data ports closed for at least this long
BIST_CLOSED_CYCLES = 10000

ID_VALUE = 0x54584206
BIST_PASS_LOWER = 0x00550055
BIST_PASS_ALL = 0x00555555

OP_ACK = 0
OP_REWIND = 1
OP_SIZE = 2
OP_RESERVED = 3

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_BIST_RESULT = 0x03
REG_FREE_COUNT = 0x04
REG_DROP_COUNT = 0x05
REG_OVERFLOW_COUNT = 0x06
REG_ACK_ERROR_COUNT = 0x07
REG_PWR_GOOD_CYCLES = 0x08
REG_PWR_TIMEOUT = 0x09
REG_BIST_CYCLES = 0x0A
REG_SCRATCH = 0x0B

CONTROL_POWER_UP = 1 << 0
CONTROL_POWER_DOWN = 1 << 1
CONTROL_BIST_START = 1 << 2

STATUS_READY = 1 << 0
STATUS_UPPER_ON = 1 << 1
STATUS_BIST_BUSY = 1 << 5
STATUS_ISOLATED = 1 << 8
STATUS_PWR_SW_EN = 1 << 9
STATUS_ALL_EMPTY = 1 << 13
STATUS_SUPPLY_LOST = 1 << 14

# synchronized pwr_good lags the pin by this many cycles at most
PWR_GOOD_SYNC_CYCLES = 4

# a low of pwr_good this long while the bank surely serves data must be reported
SUPPLY_LOSS_SEEN_CYCLES = 2 + PWR_GOOD_SYNC_CYCLES


def blocks_of(length):
    return (length + BLOCK_BYTES - 1) // BLOCK_BYTES


def keep_mask(count):
    return (1 << count) - 1


def last_keep_bytes(keep):
    """k for a last-beat TKEEP of 2^k-1 with k from 1 to 16, else None."""
    for count in range(1, 17):
        if keep == keep_mask(count):
            return count
    return None


class Beat:
    """One AXI4-Stream beat: data as 16 lane bytes, keep, dest and last."""

    def __init__(self, data, keep, dest, last):
        self.data = data
        self.keep = keep
        self.dest = dest
        self.last = last

    def __repr__(self):
        lanes = "".join(f"{byte:02x}" for byte in reversed(self.data))
        return f"dest={self.dest:02x} keep={self.keep:04x} last={int(self.last)} data={lanes}"


class Queue:
    """Every SDU of a queue since reset, as (payload, cycle of its last beat), with the
    index of the head and the transmit cursor as (SDU index, byte offset). The
    cursor may lag behind the head while an earlier grant of the queue is open.

    operations holds, in the order of acceptance, a "grant" for each open grant of
    the queue and the commands that act once the grants before them have ended.
    rewound is set by a rewind and cleared by the next acknowledge, which reads it
    when it is accepted."""

    def __init__(self):
        self.sdus = []
        self.upper = []
        self.head = 0
        self.cursor_index = 0
        self.cursor_offset = 0
        self.operations = []
        self.rewound = False
        self.grants_started = 0

    def held(self):
        return [payload for payload, _ in self.sdus[self.head:]]

    def held_bytes(self):
        return sum(len(payload) for payload in self.held())

    def held_blocks(self):
        return sum(blocks_of(len(payload)) for payload in self.held())

    def held_upper(self):
        """Upper blocks held from the head, or None when the bank of a held SDU is unknown."""
        shares = self.upper[self.head:]
        return None if None in shares else sum(shares)

    def held_lower_known(self):
        return sum(blocks_of(len(payload)) - upper for (payload, _), upper in zip(self.sdus[self.head:], self.upper[self.head:])
                   if upper is not None)

    def upper_between(self, start, end):
        shares = self.upper[start:end]
        return None if None in shares else sum(shares)

    def held_at(self, cycle, same_cycle=True):
        """Bytes and blocks held from the head, counting SDUs committed by a cycle."""
        held = [payload for payload, end in self.sdus[self.head:] if end < cycle or same_cycle and end == cycle]
        return sum(len(payload) for payload in held), sum(blocks_of(len(payload)) for payload in held)

    def committed_by(self, cycle, same_cycle=True):
        """Index after the last SDU committed by a cycle."""
        index = len(self.sdus)
        while index > self.head and not (self.sdus[index - 1][1] < cycle or same_cycle and self.sdus[index - 1][1] == cycle):
            index -= 1
        return index

    def acknowledged(self, limit, count):
        """Bytes, blocks and new head of an acknowledge that may delete SDUs up to limit."""
        head = self.head
        deleted = 0
        blocks = 0
        while head < limit and deleted + len(self.sdus[head][0]) <= count:
            deleted += len(self.sdus[head][0])
            blocks += blocks_of(len(self.sdus[head][0]))
            head += 1
        return deleted, blocks, head

    def waiting_acknowledge(self):
        return any(entry[0] == "ack" for entry in self.operations if entry != "grant")

    def settle(self):
        if self.cursor_index < self.head:
            self.cursor_index = self.head
            self.cursor_offset = 0


class TransmitBuffer:
    """The buffer as its ports and registers show it.

    Time is counted in clk_core cycles. Effects that the specification leaves
    to the timing of the design (when a register access samples the core, how
    long a power sequence runs) are checked only where they are settled.
    """

    # a register access samples the core at most this many cycles before its acknowledge
    ACCESS_WINDOW = 80

    def __init__(self):
        self.test_mode = False
        self.pwr_sw_en = False
        self.pwr_sw_en_changed = -10**9
        self.last_register_ack = -10**9
        self.core_release_cycle = 0
        self.core_reset(0)

    # resets

    def core_reset(self, cycle):
        self.queues = {}
        self.open_grants = []
        self.grant = None
        self.command_open = None
        self.responses = []
        self.unanswered_blocks = 0
        self.unanswered_upper = 0
        self.unanswered_unknown = 0
        self.settling = []
        self.drain_edge = None
        self.drained = None
        self.drops = 0
        self.overflows = 0
        self.ack_errors = 0
        self.counter_events = []
        self.scratch = {0}
        self.pwr_good_cycles = 64
        self.pwr_timeout = 0x100000
        self.upper_capacity = 0
        self.upper_known = True
        self.bist_requested = False
        self.bist_writes = []
        self.bist_closed = None
        self.bist_transfers = []
        self.bist_sdus_after = 0
        self.bist_holders = {}
        self.last_response = -10**9
        self.reset_cycle = cycle
        self.last_change = cycle
        self.core_in_reset = True
        self.core_reset_edges = [cycle]
        self.supply_losses = []
        self.supply_lost_seen = False
        self.supply_clear_start = cycle
        self.supply_clear_end = cycle
        self.serving_first = None
        self.serving_last = None

    def core_release(self, cycle):
        self.core_in_reset = False
        self.reset_cycle = cycle
        self.core_release_cycle = cycle
        self.last_change = cycle

    def queue(self, number):
        return self.queues.setdefault(number, Queue())

    def held_blocks(self):
        return sum(queue.held_blocks() for queue in self.queues.values())

    # ingress

    def sdu(self, cycle, beats):
        """An SDU as (data, keep, dest) per beat; returns what became of it."""
        self.last_change = cycle
        dest = beats[0][2]
        malformed = any(beat[2] != dest for beat in beats)
        payload = bytearray()
        for index, (data, keep, _) in enumerate(beats):
            if index < len(beats) - 1:
                if keep != 0xFFFF:
                    malformed = True
                payload += data
            else:
                count = last_keep_bytes(keep)
                if count is None:
                    malformed = True
                else:
                    payload += data[:count]
        closed = self.port_closed(cycle, cycle - (len(beats) - 1), f"SDU for queue {dest}", spans=len(beats) > 1)
        if closed:
            return closed
        if malformed:
            self.drops = min(self.drops + 1, COUNTER_LIMIT)
            self.counter_events.append((cycle, "drop"))
            return "dropped"
        # the first beat came no later than one cycle per beat before the last
        first = cycle - (len(beats) - 1)
        needed = blocks_of(len(payload))
        self.start_drain_by(first)
        if self.upper_known:
            # Blocks still being fetched at the latest first beat could not serve it either
            if needed > self.free_blocks(first):
                self.overflows = min(self.overflows + 1, COUNTER_LIMIT)
                self.counter_events.append((cycle, "overflow"))
                return "overflow"
        upper = self.upper_share(first, needed)
        self.queue(dest).sdus.append((bytes(payload), cycle))
        self.queue(dest).upper.append(upper)
        return "queued"

    def free_blocks(self, cycle, settled=True):
        """Blocks that an SDU can take at a cycle. Blocks of an acknowledge are free only
        from its response, and serve a beat only from FREE_SETTLE_CYCLES after it."""
        capacity, settling = self.upper_capacity, self.settling
        if self.drained and cycle <= self.drain_edge + 1:
            capacity, settling = self.drained
        free = LOWER_BLOCKS + capacity - self.held_blocks() - self.unanswered_blocks
        if settled:
            free -= sum(blocks for usable, blocks, _ in settling if usable > cycle)
        return free

    def upper_share(self, first, needed):
        """Upper blocks of an SDU stored now, or None when the allocation leaves it open.

        Lower and upper blocks alternate while both banks hold free ones, so the share is
        known only when one bank has none left."""
        if self.upper_known and self.upper_capacity == 0:
            return 0
        if not self.upper_known:
            return None
        if self.drained is not None:
            # a beat in the drain's first cycle can still take an upper spare
            return 0 if first > self.drain_edge + 1 else None
        queues = self.queues.values()
        if sum(queue.held_lower_known() for queue in queues) >= LOWER_BLOCKS:
            return needed
        held_upper = [queue.held_upper() for queue in queues]
        if None not in held_upper and sum(held_upper) >= self.upper_capacity:
            return 0
        return None

    # drain

    def start_drain_by(self, cycle):
        """Take the free upper blocks out once the drain's first cycle, which ends at edge D+1, has passed."""
        if self.drain_edge is None or self.drained is not None or cycle <= self.drain_edge + 1:
            return
        held = [queue.held_upper() for queue in self.queues.values()]
        if None in held or self.unanswered_unknown or any(upper is None for _, _, upper in self.settling):
            # the banks of the free blocks are unknown, so capacity is left unchecked until the switch opens
            self.drained = False
            self.upper_known = False
            return
        self.drained = (self.upper_capacity, list(self.settling))
        self.upper_capacity = sum(held) + self.unanswered_upper
        self.settling = [(usable, blocks - upper, 0) for usable, blocks, upper in self.settling]

    def blocks_freed(self, answered, blocks, upper):
        """Enter the blocks of an acknowledge into the free list at its response.

        Once the drain has started, its upper blocks are taken out instead."""
        if self.drained and upper is not None:
            self.upper_capacity -= upper
            blocks -= upper
            upper = 0
        self.settling.append((answered + FREE_SETTLE_CYCLES, blocks, upper))

    def unanswered_add(self, upper, sign):
        if upper is None:
            self.unanswered_unknown += sign
        else:
            self.unanswered_upper += sign * upper

    # egress

    def request(self, cycle, number, budget):
        """Note a request; its grant is resolved when its beats leave. Returns a fault or None."""
        closed = self.port_closed(cycle, cycle, f"read request for queue {number}")
        self.open_grants.append((number, budget, cycle))
        self.queue(number).operations.append("grant")
        return closed

    def start_grant(self):
        number, budget, accepted = self.open_grants.pop(0)
        queue = self.queue(number)
        queue.grants_started += 1
        ends = [0]
        minimum = 0
        total = -queue.cursor_offset
        for payload, end in queue.sdus[queue.cursor_index:]:
            total += len(payload)
            if end <= accepted - 8:
                minimum = total
            ends.append(min(total, budget))
        self.grant = {"queue": number, "budget": budget, "index": queue.cursor_index, "offset": queue.cursor_offset,
                      "bytes": 0, "ends": ends, "minimum": min(minimum, budget)}

    def beat_out(self, beat):
        """Check one beat taken from the egress; returns a fault or None.

        SDUs that ended 8 or more cycles before the request must be in its grant, and
        later ones may be, so the grant's size is checked when its last beat leaves."""
        if self.grant is None:
            if not self.open_grants:
                return f"beat {beat} with no grant expected"
            self.start_grant()
        grant = self.grant
        queue = self.queue(grant["queue"])
        first = grant["bytes"] == 0
        if grant["index"] >= len(queue.sdus):
            full = 0
        elif first:
            length = len(queue.sdus[grant["index"]][0])
            full = min((grant["offset"] & ~(WORD_BYTES - 1)) + WORD_BYTES, length) - grant["offset"]
        else:
            full = WORD_BYTES
        count = 0 if beat.keep == 0 else last_keep_bytes(beat.keep)
        if beat.dest != grant["queue"]:
            return f"beat {beat} in a grant of queue {grant['queue']}"
        if count is None or (not beat.last and count != full) or (beat.last and count > full) \
                or (count == 0 and not (beat.last and first)):
            return f"beat {beat} at byte {grant['bytes']} of a grant of queue {grant['queue']}, expected {full} bytes"
        expected = bytearray()
        while len(expected) < count:
            if grant["index"] >= len(queue.sdus):
                return f"beat {beat} at byte {grant['bytes']} of a grant of queue {grant['queue']}, past the end of its data"
            payload = queue.sdus[grant["index"]][0]
            take = min(count - len(expected), len(payload) - grant["offset"])
            expected += payload[grant["offset"]:grant["offset"] + take]
            grant["offset"] += take
            if grant["offset"] == len(payload):
                grant["index"] += 1
                grant["offset"] = 0
        if beat.data[:count] != bytes(expected):
            return f"beat {beat}, expected data {bytes(expected)[::-1].hex()} in the low lanes"
        grant["bytes"] += count
        if not beat.last:
            return None
        self.grant = None
        if grant["bytes"] < grant["minimum"] or grant["bytes"] not in grant["ends"]:
            return (f"grant of queue {grant['queue']} carried {grant['bytes']} bytes; budget {grant['budget']}, "
                    f"at least {grant['minimum']} queued before the request")
        queue.cursor_index = grant["index"]
        queue.cursor_offset = grant["offset"]
        queue.operations.pop(0)
        return self.run_operations(grant["queue"])

    # commands

    def command(self, cycle, op, number, count):
        """Apply a command, or queue it behind the grants and commands of its queue that it waits for.

        An acknowledge waits for the grants of its queue accepted on or before its own
        edge, so with one outstanding it is resolved once they have ended. Unless the
        queue was rewound since its last acknowledge, it deletes only SDUs wholly before
        the cursor that those grants leave. A command of a queue with such an acknowledge
        unresolved is resolved after it. A rewind moves the cursor to the head once the
        grants before it have ended, and the grants after it start there. Returns a
        fault or None."""
        closed = self.port_closed(cycle, cycle, f"command {op} for queue {number}")
        queue = self.queue(number)
        self.last_change = cycle
        if op == OP_RESERVED:
            self.responses.append((op, number, 0, 0, 1))
            return closed
        record = {"op": op, "queue": number, "count": count, "cycle": cycle, "rewound": queue.rewound,
                  "expected": None, "actual": None, "choices": None,
                  "upper": None, "head": queue.head}
        self.responses.append(record)
        if op == OP_REWIND:
            queue.rewound = True
        elif op == OP_ACK:
            queue.rewound = False
        if op == OP_ACK and "grant" in queue.operations or queue.waiting_acknowledge():
            queue.operations.append(("ack" if op == OP_ACK else "command", record))
            return self.run_operations(number) or closed
        if op == OP_REWIND and queue.operations:
            queue.operations.append(("rewind", None))
        elif op == OP_REWIND:
            queue.cursor_index = queue.head
            queue.cursor_offset = 0
        return self.resolve(queue, record) or closed

    def run_operations(self, number):
        """Apply the commands at the front of a queue's operations up to its next open grant."""
        queue = self.queue(number)
        while queue.operations and queue.operations[0] != "grant":
            operation, record = queue.operations.pop(0)
            if operation == "rewind":
                queue.cursor_index = queue.head
                queue.cursor_offset = 0
            else:
                fault = self.resolve(queue, record)
                if fault:
                    return fault
                if record["op"] == OP_REWIND and queue.operations:
                    queue.operations.insert(0, ("rewind", None))
                elif record["op"] == OP_REWIND:
                    queue.cursor_index = queue.head
                    queue.cursor_offset = 0
        return None

    def resolve(self, queue, record):
        """Work out a command's response, and check it when it has already been seen."""
        op = record["op"]
        cycle = record["cycle"]
        number = record["queue"]

        # take an SDU committed on the command's own edge as before or after it
        if op != OP_ACK:
            record["expected"] = [(op, number, *queue.held_at(cycle, same_cycle), 0) for same_cycle in (False, True)]
            if record["actual"] is None:
                return None
            return self.compare_response(record["actual"][0], record["expected"])

        # stop a queue that is not rewound at the SDU holding the cursor
        if record["rewound"]:
            limits = [queue.committed_by(cycle, False), queue.committed_by(cycle)]
        else:
            limits = [queue.cursor_index]
        choices = []
        for limit in limits:
            deleted, blocks, head = queue.acknowledged(limit, record["count"])
            choice = ((op, number, deleted, blocks, int(deleted != record["count"])), head)
            if choice not in choices:
                choices.append(choice)
        chosen = choices[0]
        if record["actual"] is not None:
            chosen = next((choice for choice in choices if choice[0] == tuple(record["actual"][0])), chosen)
        record["upper"] = queue.upper_between(queue.head, chosen[1]) if len(choices) == 1 else None
        record["head"] = queue.head
        queue.head = chosen[1]
        queue.settle()
        record["expected"] = chosen[0]
        if record["actual"] is None:
            self.unanswered_blocks += chosen[0][3]
            self.unanswered_add(record["upper"], 1)
            if len(choices) > 1:
                record["choices"] = choices
                record["grants_started"] = queue.grants_started
            else:
                self.count_ack_error(cycle, chosen[0][4])
            return None
        fields, answered = record["actual"]
        self.blocks_freed(answered, chosen[0][3], record["upper"])
        return self.compare_response(fields, [choice[0] for choice in choices])

    def count_ack_error(self, cycle, error):
        if error:
            self.ack_errors = min(self.ack_errors + 1, COUNTER_LIMIT)
            self.counter_events.append((cycle, "ack_error"))

    def compare_response(self, fields, expected):
        """Compare a response with the one expected, or with any of a list of allowed ones."""
        allowed = list(dict.fromkeys(expected)) if isinstance(expected, list) else [tuple(expected)]
        if tuple(fields) not in allowed:
            shown = " or ".join(str(item) for item in allowed)
            return f"response op, queue, bytes, blocks, error {tuple(fields)}, expected {shown}"
        return None

    def response(self, cycle, fields):
        if not self.responses:
            return f"response {fields} with no command"
        expected = self.responses.pop(0)
        self.last_change = cycle
        self.last_response = cycle
        if isinstance(expected, tuple):
            return self.compare_response(fields, expected)
        if expected["expected"] is None:
            # resolved later, when the grants that it waits for have ended
            expected["actual"] = (tuple(fields), cycle)
            if expected["op"] == OP_ACK:
                self.count_ack_error(cycle, fields[4])
            return None
        if expected["op"] != OP_ACK:
            return self.compare_response(fields, expected["expected"])
        self.unanswered_blocks -= expected["expected"][3]
        self.unanswered_add(expected["upper"], -1)
        if expected["choices"]:
            return self.settle_choice(expected, fields, cycle)
        self.blocks_freed(cycle, expected["expected"][3], expected["upper"])
        return self.compare_response(fields, expected["expected"])

    def settle_choice(self, record, fields, cycle):
        """Apply the outcome that the response of an acknowledge with an SDU on its own edge shows."""
        choices = record["choices"]
        chosen = next((choice for choice in choices if choice[0] == tuple(fields)), None)
        if chosen is None:
            return self.compare_response(fields, [choice[0] for choice in choices])
        queue = self.queue(record["queue"])
        if chosen[1] != queue.head and queue.grants_started != record["grants_started"]:
            return f"grant of queue {record['queue']} started before the response that settles its acknowledge"
        queue.head = chosen[1]
        queue.settle()
        record["expected"] = chosen[0]
        self.count_ack_error(record["cycle"], chosen[0][4])
        self.blocks_freed(cycle, chosen[0][3], queue.upper_between(record["head"], chosen[1]))
        return None

    # memory BIST

    def port_closed(self, cycle, first, what, spans=None):
        """Check a transfer against the ports' closing for BIST; returns a fault or None.

        A BIST_START write takes effect before its acknowledge, so a transfer that
        starts after that acknowledge and within BIST_CLOSED_CYCLES of it is a fault
        once a STATUS read shows that BIST was accepted. first is the latest cycle at
        which the transfer can have started.

        An SDU is printed at its last beat only. The first SDU to end after the write
        may have been in progress when the write took effect, and the ingress closes
        only after it, so it is allowed when it has more than one beat."""
        fault = self.bist_over(cycle)
        if fault:
            return fault
        written = self.bist_closed if self.bist_closed is not None else (self.bist_writes or [None])[0]
        in_progress = False
        if written is not None and spans is not None and cycle > written:
            in_progress = spans and self.bist_sdus_after == 0
            self.bist_sdus_after += 1
        if self.bist_closed is not None and first > self.bist_closed and not in_progress:
            return f"{what} accepted at cycle {first}, after BIST_START took effect by cycle {self.bist_closed}"
        if self.bist_writes and first > self.bist_writes[0] and not in_progress:
            self.bist_transfers.append((first, what))
        return None

    def bist_over(self, cycle):
        """Drop the queues once an accepted BIST has surely ended."""
        if self.bist_closed is None or cycle <= self.bist_closed + BIST_CLOSED_CYCLES:
            return None
        return self.bist_ended()

    def bist_ended(self):
        left = len(self.open_grants) + (self.grant is not None)
        self.bist_closed = None
        self.queues = {}
        self.responses = []
        self.unanswered_blocks = 0
        self.unanswered_upper = 0
        self.unanswered_unknown = 0
        self.settling = []
        if left:
            self.open_grants = []
            self.grant = None
            return f"{left} grants still open when BIST ran"
        return None

    def bist_status(self, cycle, value, start):
        """Settle a pending BIST_START by a STATUS read that began after its acknowledge."""
        # BIST has ended once BIST_BUSY clears, even while READY still waits for the initialization
        if self.bist_closed is not None and not value & STATUS_BIST_BUSY:
            return self.bist_ended()
        if not self.bist_writes or start <= self.bist_writes[0]:
            return None
        written = self.bist_writes.pop(0)
        transfers = [item for item in self.bist_transfers if item[0] > written]
        holder = self.bist_holders.get(written)
        self.bist_writes = []
        self.bist_transfers = []
        self.bist_holders = {}
        if not value & STATUS_BIST_BUSY or self.bist_closed is not None:
            return None
        self.bist_closed = written
        if holder is not None:
            return f"BIST_START of cycle {written} accepted while queue {holder} held data"
        if transfers:
            first, what = transfers[0]
            return f"{what} accepted at cycle {first}, after BIST_START took effect by cycle {written}"
        return None

    # power pins

    def pin(self, cycle, name, value):
        if name == "pwr_sw_en":
            self.pwr_sw_en = value
            self.pwr_sw_en_changed = cycle
            self.serving_first = None
            self.serving_last = None
            if not value and not self.test_mode:
                # the bank is off once the switch opens, after a drain, a time-out or a reset
                self.upper_capacity = 0
                self.upper_known = True
                self.drain_edge = None
                self.drained = None
                self.settling = [(usable, blocks - (upper or 0), 0) for usable, blocks, upper in self.settling]
            elif value:
                self.upper_known = False
        elif name == "pwr_good":
            if not value and self.pwr_sw_en and not self.test_mode:
                # a loss counts only with the switch closed, and lasts until pwr_good rises
                self.supply_losses.append([cycle, None])
            elif value and self.supply_losses and self.supply_losses[-1][1] is None:
                self.supply_losses[-1][1] = cycle
        elif name == "test_mode":
            self.test_mode = value

    # register port

    def counter_range(self, kind, value, cycle):
        """Lowest and highest count that a read acknowledged now may return."""
        recent = sum(1 for when, what in self.counter_events if what == kind and when > cycle - self.ACCESS_WINDOW)
        return max(value - recent, 0), value

    # The port sees a core reset from clk_reg edge 3 after the fall, or edge 4 in silicon, and
    # the transcript gives clk_core cycles. The windows below take one cycle of slack each way.
    REG_PERIOD = 40.0 / 9.71
    RESET_SEEN_EDGE = 3
    RESET_SEEN_EDGE_LATEST = 4
    REG_IDLE_EDGES = 3

    def register_start(self, cycle, address, data, extra=0):
        """Note a write at the clk_reg edge that starts it; cycle is edge 1 of its crossing.

        A write that crosses one edge later (extra 1) starts its drain one edge later too."""
        if self.core_in_reset or address != REG_CONTROL or not data & CONTROL_POWER_DOWN:
            return None
        # a power-down is accepted only while the bank is on and no drain or BIST runs
        if self.pwr_sw_en and not self.test_mode and self.upper_known and self.upper_capacity == UPPER_BLOCKS \
                and self.drain_edge is None and self.bist_closed is None:
            self.drain_edge = cycle + DRAIN_START_EDGES + extra
        return None

    def register_write(self, cycle, address, data, start):
        previous_ack = self.last_register_ack
        self.last_register_ack = cycle
        if self.core_in_reset:
            # performed before the reset and undone by it
            return self.acknowledged_in_reset(cycle, start)
        caught = self.reset_outcomes(start, cycle, previous_ack)
        if caught:
            may_abandon, may_run_after = caught
            if may_abandon and may_run_after:
                self.register_dropped(address, data)
            if may_abandon:
                return None
        if address == REG_SCRATCH:
            self.scratch = {data}
        elif address == REG_PWR_GOOD_CYCLES:
            self.pwr_good_cycles = data & 0xFFFF
        elif address == REG_PWR_TIMEOUT:
            self.pwr_timeout = data & 0xFFFFFF
        elif address == REG_DROP_COUNT:
            self.drops = 0
            self.counter_events = [event for event in self.counter_events if event[1] != "drop"]
        elif address == REG_OVERFLOW_COUNT:
            self.overflows = 0
            self.counter_events = [event for event in self.counter_events if event[1] != "overflow"]
        elif address == REG_ACK_ERROR_COUNT:
            self.ack_errors = 0
            self.counter_events = [event for event in self.counter_events if event[1] != "ack_error"]
        elif address == REG_CONTROL and data & CONTROL_BIST_START:
            self.bist_requested = True
            if not self.bist_writes and self.bist_closed is None:
                self.bist_sdus_after = 0
            self.bist_writes.append(cycle)
            self.bist_holders[cycle] = self.queue_holding(start)
        elif address == REG_STATUS and data & STATUS_SUPPLY_LOST:
            self.supply_lost_seen = False
            self.supply_clear_start = start
            self.supply_clear_end = cycle
        return None

    def queue_holding(self, start):
        """A queue that surely held data from a cycle on, with no command able to free it since, or None.

        An SDU counts from 8 cycles after its last beat, when a read request surely sees it."""
        if self.responses or self.last_response >= start:
            return None
        for number, queue in sorted(self.queues.items()):
            if queue.held_at(start - 8)[1]:
                return number
        return None

    def register_dropped(self, address, data):
        """A write cut by a register-port reset takes effect once or not at all."""
        if address == REG_SCRATCH:
            self.scratch = self.scratch | {data}

    def reset_outcomes(self, start, cycle, previous_ack):
        """How the last core reset may end an access acknowledged after it, as (abandoned, run after), or None.

        The port starts an access at the first clk_reg edge that sees reg_req high, or up to
        REG_IDLE_EDGES + 1 edges after the last reg_ack. It is abandoned when it starts before
        the port sees the reset, and runs after the reset when the port starts it later."""
        fall = self.core_reset_edges[-1]
        if not start < self.core_release_cycle <= cycle or fall == 0:
            return None
        since_fall = (start - fall) / self.REG_PERIOD
        may_abandon = since_fall < self.RESET_SEEN_EDGE_LATEST - 1 + 0.25
        busy = (fall - previous_ack) / self.REG_PERIOD < self.REG_IDLE_EDGES + 1 - self.RESET_SEEN_EDGE + 1 + 0.25
        may_run_after = since_fall > 1 - 0.5 or busy
        return may_abandon, may_run_after

    def acknowledged_in_reset(self, cycle, start):
        """Check reg_ack sampled high while the core is in reset; returns a fault or None."""
        fall = self.core_reset_edges[-1]
        if (cycle - fall) / self.REG_PERIOD > self.RESET_SEEN_EDGE_LATEST + 0.25:
            return f"reg_ack {cycle - fall} cycles into a core reset, after the port sees it"
        if start > fall:
            return "reg_ack in a core reset for an access requested after the reset"
        return None

    def register_read(self, cycle, address, value, start):
        """Check a read acknowledged now; returns a fault or None."""
        previous_ack = self.last_register_ack
        self.last_register_ack = cycle
        if self.core_in_reset:
            # performed before the reset, or already high when it came
            fault = self.acknowledged_in_reset(cycle, start)
            if fault:
                return fault
            if address == REG_ID and value != ID_VALUE:
                return f"ID {value:08x} acknowledged in a core reset"
            return None
        caught = self.reset_outcomes(start, cycle, previous_ack)
        if caught:
            may_abandon, may_run_after = caught
            if value == 0 and may_abandon:
                return None
            if not may_run_after:
                return f"read of {address:02x} abandoned by a core reset returned {value:08x}, not zero"
        quiet = cycle - self.last_change > self.ACCESS_WINDOW
        if address == REG_ID:
            return None if value == ID_VALUE else f"ID {value:08x}"
        if address == REG_SCRATCH:
            if value not in self.scratch:
                return f"SCRATCH {value:08x}, expected one of {sorted(self.scratch)}"
            self.scratch = {value}
            return None
        if address == REG_PWR_GOOD_CYCLES:
            return None if value == self.pwr_good_cycles else f"PWR_GOOD_CYCLES {value}, expected {self.pwr_good_cycles}"
        if address == REG_PWR_TIMEOUT:
            return None if value == self.pwr_timeout else f"PWR_TIMEOUT {value}, expected {self.pwr_timeout}"
        if address in (REG_DROP_COUNT, REG_OVERFLOW_COUNT, REG_ACK_ERROR_COUNT):
            name, count = {REG_DROP_COUNT: ("drop", self.drops), REG_OVERFLOW_COUNT: ("overflow", self.overflows),
                           REG_ACK_ERROR_COUNT: ("ack_error", self.ack_errors)}[address]
            low, high = self.counter_range(name, count, cycle)
            return None if low <= value <= high else f"{name} counter {value}, expected {low} to {high}"
        if address == REG_BIST_RESULT:
            allowed = {0, BIST_PASS_LOWER, BIST_PASS_ALL} if self.bist_requested else {0}
            return None if value in allowed else f"BIST_RESULT {value:08x}"
        if address == REG_FREE_COUNT:
            if quiet and self.upper_known and not self.open_grants and self.grant is None and cycle - self.pwr_sw_en_changed > self.ACCESS_WINDOW:
                free = self.free_blocks(cycle)
                expected = max(free - INGRESS_HELD_BLOCKS, 0)
                if value != expected:
                    return f"FREE_COUNT {value} with {free} blocks free, expected {expected}"
            return None
        if address == REG_STATUS:
            return self.bist_status(cycle, value, start) or self.check_status(cycle, value, quiet)
        if address == REG_CONTROL or address > REG_SCRATCH:
            return None if value == 0 else f"register {address:02x} reads {value:08x}, expected zero"
        return None

    def supply_loss_since(self, start, cycle):
        """Whether pwr_good was low with the switch closed after start and before cycle."""
        return any(fall < cycle and (rise is None or rise > start - PWR_GOOD_SYNC_CYCLES)
                   for fall, rise in self.supply_losses)

    def supply_loss_missed(self):
        """The fall of a low of pwr_good that the bank surely served data through, after the last
        clearing write, or None.

        Within one closing of the switch the bank serves data from the removal of the isolation
        to its return, so it served from the first read that found ISOLATED clear until the
        sample of the last one, which lies at most ACCESS_WINDOW cycles before its acknowledge."""
        if self.serving_first is None:
            return None
        start = max(self.serving_first, self.supply_clear_end)
        end = self.serving_last - self.ACCESS_WINDOW
        for fall, rise in self.supply_losses:
            low_end = end if rise is None else min(rise, end)
            if low_end - max(fall, start) >= SUPPLY_LOSS_SEEN_CYCLES:
                return fall
        return None

    def check_status(self, cycle, value, quiet):
        if value >> 15:
            return f"STATUS {value:08x} has bits above 14 set"
        if not value & STATUS_ISOLATED and self.pwr_sw_en and not self.test_mode:
            if self.serving_first is None:
                self.serving_first = cycle
            self.serving_last = cycle
        if not value & STATUS_SUPPLY_LOST:
            fall = self.supply_loss_missed()
            if fall is not None:
                return (f"STATUS {value:08x} has SUPPLY_LOST clear, but pwr_good fell at cycle {fall} "
                        f"while the bank served data")
        if value & STATUS_SUPPLY_LOST:
            if not self.supply_loss_since(self.supply_clear_start, cycle):
                return (f"STATUS {value:08x} reports SUPPLY_LOST, but pwr_good was not low with pwr_sw_en high "
                        f"since cycle {self.supply_clear_start}")
            self.supply_lost_seen = True
        elif self.supply_lost_seen:
            return f"STATUS {value:08x} has SUPPLY_LOST clear with no clearing write or core reset since it was read set"
        if value & STATUS_UPPER_ON and not self.pwr_sw_en and cycle - self.pwr_sw_en_changed > self.ACCESS_WINDOW:
            return f"STATUS {value:08x} reports the bank on with pwr_sw_en low"
        if value & STATUS_UPPER_ON and self.pwr_sw_en:
            if not self.upper_known:
                self.upper_capacity = UPPER_BLOCKS
                self.upper_known = True
        if cycle - self.pwr_sw_en_changed > self.ACCESS_WINDOW and bool(value & STATUS_PWR_SW_EN) != self.pwr_sw_en:
            return f"STATUS {value:08x} with pwr_sw_en {int(self.pwr_sw_en)}"
        if quiet:
            empty = self.held_blocks() == 0
            if bool(value & STATUS_ALL_EMPTY) != empty:
                return f"STATUS {value:08x} with {self.held_blocks()} blocks queued"
        return None
