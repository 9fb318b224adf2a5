#!/usr/bin/env python3
"""Kuldiga-LNK link reference model."""

import argparse
import random
import sys

# Flit format
FLIT_BITS = 512
LANES = 8
WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1

NULL, INIT, REQUEST, RESPONSE, CREDIT = range(5)
SEQUENCED_TYPES = (REQUEST, RESPONSE, CREDIT)

HEADER_FIELDS = {
    "type": (0, 3),
    "instance": (3, 3),
    "vc": (6, 2),
    "seq": (8, 10),
    "ack": (18, 10),
    "nak": (28, 1),
    "credit_valid": (29, 1),
    "credit_queue": (30, 5),
    "credit_count": (35, 3),
    "init_id": (38, 4),
    "echo_id": (42, 4),
    "echo_valid": (46, 1),
    "fabric": (47, 17),
}

INIT_FREE_LSB = 64
INIT_FREE_WIDTH = 6
CRC_LSB = 480
SEQ_MOD = 1024
SEQUENCE_NONE = SEQ_MOD - 1
REPLAY_WINDOW = 256
MAX_CREDIT_COUNT = 7

# Queues and slots
QUEUES = 32
SLOTS = 32
BANKS = 4

# Address check
INSTANCES = 8
GRANULE_LSB = 6
GRANULE_MAX = (1 << 58) - 1
INSTANCE_MASK = (1 << INSTANCES) - 1

# Lanes
MARKER = 0xA5F0C33C5A0F9669
MARKER_PERIOD = 2048
MARKER_MISS_LIMIT = 4
SEED = (1 << 58) - 1

# CRC-32C
CRC_POLY = 0x1EDC6F41
CRC_INIT = 0xFFFFFFFF
CRC_MASK = 0xFFFFFFFF


def progress(text):
    print(text, flush=True)


# Header packing

def pack_header(**fields):
    header = 0
    for name, value in fields.items():
        lsb, width = HEADER_FIELDS[name]
        if value >> width:
            raise ValueError(f"{name}={value} does not fit in {width} bits")
        header |= value << lsb
    return header


def unpack_header(header):
    return {name: (header >> lsb) & ((1 << width) - 1)
            for name, (lsb, width) in HEADER_FIELDS.items()}


def lane_word(flit, lane):
    return (flit >> (WORD_BITS * lane)) & WORD_MASK


def flit_from_words(words):
    flit = 0
    for lane, word in enumerate(words):
        flit |= word << (WORD_BITS * lane)
    return flit


# CRC-32C, serial definition: flit bit n is fed in order n = 0..511, and
# lane k's word holds flit bits 64k to 64k+63

def crc_step(crc, bit):
    feedback = (crc >> 31) ^ bit
    crc = (crc << 1) & CRC_MASK
    return crc ^ CRC_POLY if feedback else crc


def crc_serial(crc, value, bits):
    for n in range(bits):
        crc = crc_step(crc, (value >> n) & 1)
    return crc


def crc_times_x(value, power):
    """value times x^power modulo G; a negative power divides."""
    for _ in range(power):
        value = crc_step(value, 0)
    for _ in range(-power):
        if value & 1:
            value = ((value ^ CRC_POLY) >> 1) | (1 << 31)
        else:
            value >>= 1
    return value


def shift_columns(power):
    """Columns of the 32x32 matrix that multiplies by x^power: column j is
    the product for an input with only bit j set."""
    return [crc_times_x(1 << j, power) for j in range(32)]


def apply_columns(columns, value):
    result = 0
    for j in range(32):
        if (value >> j) & 1:
            result ^= columns[j]
    return result


RX_SHIFTS = [WORD_BITS * (LANES - 1 - k) for k in range(LANES)]
TX_SHIFTS = [WORD_BITS * (LANES - 1 - k) - 32 for k in range(LANES)]
RX_COLUMNS = [shift_columns(power) for power in RX_SHIFTS]
TX_COLUMNS = [shift_columns(power) for power in TX_SHIFTS]
RESIDUE = crc_serial(CRC_INIT, 0, FLIT_BITS)
TX_CRC_CONSTANT = crc_serial(CRC_INIT, 0, CRC_LSB)


# Byte tables derived from the serial step, for speed in the link run
def _byte_tables():
    shift_table = [crc_serial(byte << 24, 0, 8) for byte in range(256)]
    data_table = [crc_serial(0, byte, 8) for byte in range(256)]
    return shift_table, data_table


_SHIFT_TABLE, _DATA_TABLE = _byte_tables()


def crc_fast(crc, value, bits):
    for n in range(0, bits, 8):
        byte = (value >> n) & 0xFF
        crc = ((crc << 8) & CRC_MASK) ^ _SHIFT_TABLE[crc >> 24] ^ _DATA_TABLE[byte]
    return crc


def crc_slice(word):
    return crc_fast(0, word, WORD_BITS)


def crc_field(crc):
    """The register's MSB goes first: c[31-j] at flit bit 480+j."""
    field = 0
    for j in range(32):
        field |= ((crc >> (31 - j)) & 1) << j
    return field


def tx_crc_serial(flit):
    return crc_serial(CRC_INIT, flit, CRC_LSB)


def tx_crc_combined(flit):
    """Transmit form: lane slices (lane 7 with its CRC bits at 0), each times
    its lane's shift, XOR of eight, XOR the transmit constant."""
    body = flit & ((1 << CRC_LSB) - 1)
    combined = TX_CRC_CONSTANT
    for k in range(LANES):
        combined ^= apply_columns(TX_COLUMNS[k], crc_slice(lane_word(body, k)))
    return combined


def seal(flit):
    """Insert the CRC into lane 7's upper half."""
    body = flit & ((1 << CRC_LSB) - 1)
    return body | (crc_field(crc_fast(CRC_INIT, body, CRC_LSB)) << CRC_LSB)


def rx_check_serial(flit):
    return crc_serial(CRC_INIT, flit, FLIT_BITS) == 0


def rx_check_combined(flit):
    combined = 0
    for k in range(LANES):
        combined ^= apply_columns(RX_COLUMNS[k], crc_slice(lane_word(flit, k)))
    return combined == RESIDUE


def rx_check(flit):
    return crc_fast(CRC_INIT, flit, FLIT_BITS) == 0


# Scrambler: additive, x^58 + x^39 + 1, bit 0 first, reseeded after a marker

def scramble(state, word):
    out = 0
    for i in range(WORD_BITS):
        key = ((state >> 57) ^ (state >> 38)) & 1
        out |= (((word >> i) & 1) ^ key) << i
        state = ((state << 1) | key) & SEED
    return state, out


class LaneTransmitter:
    """One lane's transmit side: a marker on every 2048th word, the rest
    scrambled, the scrambler reseeded after each marker."""

    def __init__(self):
        self.count = 0
        self.state = SEED

    def send(self, word):
        if self.count % MARKER_PERIOD == 0:
            self.count += 1
            self.state = SEED
            return [MARKER] + self.send(word)
        self.count += 1
        self.state, out = scramble(self.state, word)
        return [out]


class LaneReceiver:
    """One lane's receive side: hunt for the marker, lock on the second one
    2048 words later, then treat every 2048th word as a marker."""

    def __init__(self):
        self.locked = False
        self.hunting = True
        self.distance = 0
        self.misses = 0
        self.marker_errors = 0
        self.state = SEED
        self.first = False

    def receive(self, word):
        """Return (word, first) for a data word, or None."""
        if self.hunting:
            if word == MARKER:
                self.hunting = False
                self.distance = 1
                self.state = SEED
                self.first = True
            return None
        if self.distance % MARKER_PERIOD == 0:
            self.distance = 1
            if word == MARKER:
                self.misses = 0
                self.locked = True
            else:
                self.marker_errors += 1
                self.misses += 1
                if not self.locked or self.misses == MARKER_MISS_LIMIT:
                    self.locked = False
                    self.hunting = True
                    self.misses = 0
                    return None
            self.state = SEED
            self.first = True
            return None
        self.distance += 1
        self.state, data = scramble(self.state, word)
        first = self.first
        self.first = False
        if not self.locked:
            return None
        return data, first


# Transmit restart after a lane reset, in tx_clk edges from the edge that releases the
# transmit side; core edges lie at phase + n

TX_CRC_DELAY = 4
TX_START_LEVEL = 2
SYNC_FLOPS = 2
TX_RESTART_IDLE = 10


def next_edge(time):
    """First tx_clk edge strictly after a time."""
    return int(time) + 1


def tx_restart_idle_words(phase, receive_lag=0):
    """Idle words under the running key that a lane sends before its first entry. The
    receive side's report may come receive_lag core cycles after the transmit side's."""
    release = phase + (SYNC_FLOPS - 1) + receive_lag
    first_write = release + TX_CRC_DELAY + 1
    entry_seen = [next_edge(first_write + i) + SYNC_FLOPS - 1 for i in range(TX_START_LEVEL)]
    start = max(entry_seen) + 1

    # Read register one edge after the start, pins one edge later; the first idle word under
    # the running key leaves at edge 2
    pins = start + 2
    return pins - 2


# Queue store

def slot_location(queue, slot, offset=0):
    """Slot i of queue q lies in bank (i + o) mod 4, row 8q + i/4, for the queue's bank offset o."""
    return (slot + offset) % BANKS, 8 * queue + slot // BANKS


# Link layer

def seq_diff(a, b):
    return (a - b) % SEQ_MOD


class Port:
    """Transaction-level port: link states, epochs, go-back-N replay and
    queue credits, as the specification states them."""

    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.own_epoch = 0
        self.queue_used = [0] * QUEUES
        self.staged = []
        self.core_reset()
        self.open_windows()

    def core_reset(self):
        self.link = "DOWN"
        self.partner_known = False
        self.partner_epoch = 0
        self.queue_used = [0] * QUEUES
        self.staged = []
        self.fabric_credits = [0] * QUEUES
        self.deficit = [0] * QUEUES
        self.windows = [[(GRANULE_MAX, 0), (GRANULE_MAX, 0)] for _ in range(INSTANCES)]
        self.instance_block = 0
        self.addr_drops = 0
        self.dropped = []
        self.drop_instances = 0
        self.drop_set = 0
        self.drop_clear = 0
        self.restart_window()

    def open_windows(self):
        """Configuration after a core reset: every instance sees all addresses."""
        self.windows = [[(0, GRANULE_MAX), (GRANULE_MAX, 0)] for _ in range(INSTANCES)]

    def address_ok(self, instance, address):
        """The address check of one request: not blocked, and inside either
        window of its instance."""
        if self.instance_block >> instance & 1:
            return False
        granule = address >> GRANULE_LSB
        return any(base <= granule <= limit for base, limit in self.windows[instance])

    # ADDR_DROP_INSTANCES, one step of the model per core edge

    def write_drop_instances(self, value):
        """A ring write: clears the bits written as 1 at the next edge."""
        self.drop_clear |= value & INSTANCE_MASK

    def read_drop_instances(self):
        """A ring read: the register before the edge, bits 31:8 zero."""
        return self.drop_instances

    def drop_flags_edge(self):
        """The drops and writes of one step take effect together, and a bit
        that is set and cleared at one edge ends set."""
        self.drop_instances = self.drop_set | (self.drop_instances & ~self.drop_clear)
        self.drop_set = 0
        self.drop_clear = 0

    def restart_window(self):
        self.next_seq = 0
        self.oldest = 0
        self.replay = {}
        self.replay_next = None
        self.expected = 0
        self.nak_episode = False
        self.nak_pending = False
        self.pending_returns = [0] * QUEUES
        self.free_snapshot = [SLOTS - used for used in self.queue_used]
        self.partner_free = None
        self.init_sent = False

    def enter_init(self):
        self.own_epoch = (self.own_epoch + 1) % 16
        self.link = "INIT"
        discarded = seq_diff(self.next_seq, self.oldest)
        self.fabric_credits = [0] * QUEUES
        self.deficit = [0] * QUEUES
        self.restart_window()
        return discarded

    def enter_run(self):
        self.link = "RUN"
        for queue in range(QUEUES):
            staged = sum(1 for flit in self.staged if flit["queue"] == queue)
            free = self.partner_free[queue]
            if free >= staged:
                self.fabric_credits[queue] = free - staged
            else:
                self.deficit[queue] = staged - free

    def outstanding(self):
        return seq_diff(self.next_seq, self.oldest)

    # Transmit

    def header(self, **fields):
        return pack_header(init_id=self.own_epoch,
                           echo_id=self.partner_epoch if self.partner_known else 0,
                           echo_valid=int(self.partner_known),
                           ack=(self.expected - 1) % SEQ_MOD,
                           nak=int(self.nak_pending), **fields)

    def next_flit(self):
        """The flit of this slot, as 512 bits with its CRC."""
        if self.link == "DOWN":
            return seal(pack_header(type=NULL, init_id=self.own_epoch))
        if self.link == "INIT":
            self.init_sent = True
            flit = pack_header(type=INIT, init_id=self.own_epoch,
                               echo_id=self.partner_epoch if self.partner_known else 0,
                               echo_valid=int(self.partner_known))
            for queue, free in enumerate(self.free_snapshot):
                flit |= free << (INIT_FREE_LSB + INIT_FREE_WIDTH * queue)
            return seal(flit)
        if self.replay_next is not None:
            stored = self.replay[self.replay_next]
            self.replay_next = (self.replay_next + 1) % SEQ_MOD
            if self.replay_next == self.next_seq:
                self.replay_next = None
            return self.stamp(stored)
        returning = [q for q in range(QUEUES) if self.pending_returns[q]]
        if self.outstanding() < REPLAY_WINDOW and (self.staged or returning):
            fields = {"seq": self.next_seq}
            payload = 0
            if self.staged:
                request = self.staged.pop(0)
                fields.update(type=REQUEST, instance=request["queue"] // 4,
                              vc=request["queue"] % 4)
                payload = request["payload"]
            else:
                fields["type"] = CREDIT
            if returning:
                queue = self.rng.choice(returning)
                count = min(self.pending_returns[queue], MAX_CREDIT_COUNT)
                self.pending_returns[queue] -= count
                fields.update(credit_valid=1, credit_queue=queue, credit_count=count)
            stored = {"fields": fields, "payload": payload}
            self.replay[self.next_seq] = stored
            self.next_seq = (self.next_seq + 1) % SEQ_MOD
            return self.stamp(stored)
        return self.stamp({"fields": {"type": NULL}, "payload": 0})

    def stamp(self, stored):
        """Stored sequence number and credit return, current ack, NAK and
        epochs."""
        flit = self.header(**stored["fields"]) | (stored["payload"] << WORD_BITS)
        self.nak_pending = False
        return seal(flit)

    # Receive

    def receive(self, flit, deliver):
        """Apply one received flit; deliver(queue, payload) takes requests.
        Returns the number of unacknowledged flits discarded, if any."""
        if self.link == "DOWN":
            return 0
        good = rx_check(flit)
        header = unpack_header(lane_word(flit, 0))
        if not good or header["type"] > CREDIT:
            if self.link == "RUN" and not self.nak_episode:
                self.nak_episode = True
                self.nak_pending = True
            return 0
        current = (self.partner_known and header["init_id"] == self.partner_epoch
                   and header["echo_valid"] and header["echo_id"] == self.own_epoch)
        if header["type"] == INIT:
            free = [(flit >> (INIT_FREE_LSB + INIT_FREE_WIDTH * q)) & 0x3F for q in range(QUEUES)]
            if self.link == "INIT":
                self.partner_known = True
                self.partner_epoch = header["init_id"]
                self.partner_free = free
                if current and self.init_sent:
                    self.enter_run()
                return 0
            if current:
                return 0
            discarded = self.enter_init()
            self.partner_known = True
            self.partner_epoch = header["init_id"]
            self.partner_free = free
            return discarded
        if self.link == "INIT":
            if current and self.init_sent:
                self.enter_run()
            return 0
        if not current:
            return 0
        self.take_ack(header["ack"], header["nak"])
        if header["type"] in SEQUENCED_TYPES:
            self.receive_sequenced(header, flit, deliver)
        return 0

    def take_ack(self, ack, nak):
        if seq_diff(ack, self.oldest - 1) > self.outstanding():
            return
        while self.oldest != (ack + 1) % SEQ_MOD:
            del self.replay[self.oldest]
            self.oldest = (self.oldest + 1) % SEQ_MOD
        if self.replay_next is not None and seq_diff(self.replay_next, self.oldest) >= self.outstanding():
            self.replay_next = self.oldest if self.outstanding() else None
        if nak and self.outstanding():
            self.replay_next = self.oldest

    def timer_expired(self):
        if self.link == "RUN" and self.outstanding():
            self.replay_next = self.oldest

    def receive_sequenced(self, header, flit, deliver):
        ahead = seq_diff(header["seq"], self.expected)
        if ahead == 0:
            self.expected = (self.expected + 1) % SEQ_MOD
            self.nak_episode = False
            if header["type"] != CREDIT:
                queue = header["instance"] * 4 + header["vc"]
                address = lane_word(flit, 1)
                if header["type"] == REQUEST and not self.address_ok(header["instance"], address):
                    # Dropped requests return their slot credit at once
                    self.addr_drops += 1
                    self.dropped.append(address)
                    self.pending_returns[queue] += 1
                    self.drop_set |= 1 << (queue >> 2)
                elif self.queue_used[queue] + self.pending_returns[queue] >= SLOTS:
                    raise AssertionError(f"{self.name}: queue {queue} overflow")
                else:
                    self.queue_used[queue] += 1
                    deliver(queue, address)
            if header["credit_valid"]:
                self.apply_return(header["credit_queue"], header["credit_count"])
        elif ahead < SEQ_MOD // 2:
            if not self.nak_episode:
                self.nak_episode = True
                self.nak_pending = True

    def apply_return(self, queue, count):
        paid = min(self.deficit[queue], count)
        self.deficit[queue] -= paid
        self.fabric_credits[queue] += count - paid
        staged = sum(1 for flit in self.staged if flit["queue"] == queue)
        if self.fabric_credits[queue] + staged > SLOTS:
            raise AssertionError(f"{self.name}: credits for queue {queue} above {SLOTS}")

    # Fabric side

    def fabric_send(self, queue, payload):
        if self.link != "RUN" or self.fabric_credits[queue] == 0:
            return False
        self.fabric_credits[queue] -= 1
        self.staged.append({"queue": queue, "payload": payload})
        return True

    def fabric_take(self, queue):
        if self.queue_used[queue] == 0:
            return False
        self.queue_used[queue] -= 1
        self.pending_returns[queue] += 1
        return True


def credits_in_flight(sender, receiver, queue):
    """Requests for queue sent and not yet accepted, and returns for queue
    sent and not yet accepted."""
    requests = 0
    returns = 0
    seq = receiver.expected
    while seq != sender.next_seq:
        fields = sender.replay[seq]["fields"]
        if fields["type"] != CREDIT and fields["instance"] * 4 + fields["vc"] == queue:
            requests += 1
        if fields.get("credit_valid") and fields["credit_queue"] == queue:
            returns += fields["credit_count"]
        seq = (seq + 1) % SEQ_MOD
    return requests, returns


def same_epochs(a, b):
    return (a.link == b.link == "RUN" and a.partner_known and b.partner_known
            and a.partner_epoch == b.own_epoch and b.partner_epoch == a.own_epoch)


def check_credits(a, b):
    for sender, receiver in ((a, b), (b, a)):
        for queue in range(QUEUES):
            staged = sum(1 for flit in sender.staged if flit["queue"] == queue)
            requests, _ = credits_in_flight(sender, receiver, queue)
            _, returns = credits_in_flight(receiver, sender, queue)
            total = (sender.fabric_credits[queue] + staged - sender.deficit[queue] + requests
                     + receiver.queue_used[queue] + receiver.pending_returns[queue] + returns)
            if total != SLOTS:
                raise AssertionError(f"queue {queue} toward {receiver.name}: {total} credits, not {SLOTS}")


def in_port(port):
    """Request payloads still held by a port: unacknowledged or staged."""
    held = {stored["payload"] for stored in port.replay.values() if stored["fields"]["type"] != CREDIT}
    return held | {request["payload"] for request in port.staged}


def run_link(cycles, error_rate, reset_at, seed, block_at=None, window_at=None):
    """Two ports back to back for a number of cycles. Every request carries a
    unique payload. Raises on a duplicate, a reordering, a loss that no reset
    or address check explains, or a credit count that does not add up.
    block_at maps a cycle to the INSTANCE_BLOCK value that port B takes then,
    and window_at to an instance and the two windows that port B gives it."""
    block_at = block_at or {}
    window_at = window_at or {}
    rng = random.Random(seed)
    ports = [Port("A", rng), Port("B", rng)]
    sent = [[], []]
    delivered = [[], []]
    may_be_lost = [set(), set()]
    discarded = [0, 0]
    latency = 3
    wires = [[None] * latency, [None] * latency]
    next_payload = 1
    for cycle in range(cycles):
        # Resets and link bring-up
        if cycle in reset_at:
            side = reset_at[cycle]
            may_be_lost[side] |= in_port(ports[side])
            ports[side].core_reset()
            ports[side].open_windows()
            wires[1 - side] = [None] * latency
        if cycle in block_at:
            ports[1].instance_block = block_at[cycle]
        if cycle in window_at:
            instance, windows = window_at[cycle]
            ports[1].windows[instance] = windows
        for side, port in enumerate(ports):
            if port.link == "DOWN" and cycle % 50 == 0:
                port.enter_init()

        # Fabric traffic, timers
        for side, port in enumerate(ports):
            if port.link == "RUN":
                queue = rng.randrange(4) * 4
                if rng.random() < 0.6 and port.fabric_send(queue, next_payload):
                    sent[side].append(next_payload)
                    next_payload += 1
                for queue in range(QUEUES):
                    if rng.random() < 0.3:
                        port.fabric_take(queue)
            if rng.random() < 0.002:
                port.timer_expired()

        # Channel with bit errors
        for side, port in enumerate(ports):
            flit = port.next_flit()
            if rng.random() < error_rate:
                flit ^= 1 << rng.randrange(FLIT_BITS)
            wires[side].append(flit)
        for side, port in enumerate(ports):
            flit = wires[1 - side].pop(0)
            if flit is None:
                continue
            held = in_port(port)
            blocked = port.instance_block

            def deliver(queue, payload, side=side, blocked=blocked):
                if blocked >> (queue // 4) & 1:
                    raise AssertionError(f"port {'AB'[side]}: request of blocked instance {queue // 4} queued")
                delivered[1 - side].append(payload)

            count = port.receive(flit, deliver)
            if count:
                discarded[side] += count
                may_be_lost[side] |= held - in_port(port)
        for port in ports:
            port.drop_flags_edge()

        if same_epochs(*ports):
            check_credits(*ports)

    for side in range(2):
        got = delivered[side]
        if any(later <= earlier for earlier, later in zip(got, got[1:])):
            raise AssertionError(f"port {'AB'[side]}: request repeated or out of order")
        missing = set(sent[side]) - set(got) - in_port(ports[side]) - set(ports[1 - side].dropped)
        if not missing <= may_be_lost[side]:
            raise AssertionError(f"port {'AB'[side]}: {len(missing - may_be_lost[side])} requests lost")
    return ([len(d) for d in delivered], discarded, [port.addr_drops for port in ports],
            [port.drop_instances for port in ports])


# Figures

def throughput_ceiling(ppm=0.0):
    """Flits per thousand core cycles: one marker slot in 2048, scaled by the
    partner's clock offset on the receive side."""
    return 1000.0 * (MARKER_PERIOD - 1) / MARKER_PERIOD * (1.0 + ppm * 1e-6)


def print_constants():
    progress(f"RESIDUE          = 32'h{RESIDUE:08X}")
    progress(f"TX_CRC_CONSTANT  = 32'h{TX_CRC_CONSTANT:08X}")
    for k in range(LANES):
        progress(f"lane {k} receive x^{RX_SHIFTS[k]:<3}  column 0 32'h{RX_COLUMNS[k][0]:08X}"
                 f"  column 31 32'h{RX_COLUMNS[k][31]:08X}")
    for k in range(LANES):
        progress(f"lane {k} transmit x^{TX_SHIFTS[k]:<3} column 0 32'h{TX_COLUMNS[k][0]:08X}"
                 f"  column 31 32'h{TX_COLUMNS[k][31]:08X}")


# Self-test

def check(condition, text):
    if not condition:
        raise AssertionError(text)


def self_test(inject_fault, seed):
    rng = random.Random(seed)

    progress("crc: serial, byte table and slice forms on random flits")
    for _ in range(200):
        flit = rng.getrandbits(FLIT_BITS)
        sealed = seal(flit)
        if inject_fault:
            sealed ^= 1 << rng.randrange(FLIT_BITS)
        check(tx_crc_combined(flit) == tx_crc_serial(flit), "transmit combine differs from serial CRC")
        check(crc_fast(CRC_INIT, flit, FLIT_BITS) == crc_serial(CRC_INIT, flit, FLIT_BITS),
              "byte table differs from serial CRC")
        check(rx_check_serial(sealed), "serial check fails on a sealed flit")
        check(rx_check_combined(sealed), "slice check fails on a sealed flit")
        bad = sealed ^ (1 << rng.randrange(FLIT_BITS))
        check(not rx_check_serial(bad) and not rx_check_combined(bad), "single bit error not seen")
    check(crc_times_x(crc_times_x(0x12345678, -32), 32) == 0x12345678, "x^-32 is not the inverse of x^32")
    progress("crc: 200 flits, forms agree")

    progress("scrambler and marker framing: lane loopback with a late start")
    transmitter = LaneTransmitter()
    receiver = LaneReceiver()
    words = [rng.getrandbits(64) for _ in range(3 * MARKER_PERIOD)]
    line = []
    for word in words:
        line.extend(transmitter.send(word))
    received = []
    firsts = 0
    for word in line[37:]:
        result = receiver.receive(word)
        if result is not None:
            received.append(result[0])
            firsts += result[1]
    check(receiver.locked, "receiver never locked")
    check(received == words[len(words) - len(received):], "descrambled words differ")
    check(firsts >= 1, "no first tag after a marker")
    progress(f"scrambler: {len(received)} words recovered after lock")

    line[MARKER_PERIOD * 2] ^= 1
    receiver = LaneReceiver()
    for word in line:
        receiver.receive(word)
    check(receiver.marker_errors == 1 and receiver.locked, "one bad marker must count and keep lock")
    progress("markers: one corrupted marker counted, lock kept")

    progress("transmit restart: idle words before the first entry, over the tx_clk phase")
    phases = [(i + 0.5) / 64 for i in range(64)]
    counts = {tx_restart_idle_words(phase) for phase in phases}
    check(counts == {TX_RESTART_IDLE}, f"restart sends {sorted(counts)} idle words, not {TX_RESTART_IDLE}")
    check(min(tx_restart_idle_words(phase, lag) for phase in phases for lag in (1, 2)) > TX_RESTART_IDLE,
          "a late receive report must only add idle words")
    progress(f"transmit restart: {TX_RESTART_IDLE} idle words at every phase, more with a late receive report")

    progress("queue slots: every slot in its own bank row at every bank offset")
    for offset in range(BANKS):
        seen = set()
        for queue in range(QUEUES):
            for slot in range(SLOTS):
                bank, row_index = slot_location(queue, slot, offset)
                check(0 <= row_index < 256, "row outside the SRAM")
                seen.add((bank, row_index))
        check(len(seen) == QUEUES * SLOTS, f"two slots share a location at bank offset {offset}")
    check(slot_location(9, 13) == (1, 75), "slot 13 of queue 9 must be bank 1 row 75 at offset 0")
    check(slot_location(9, 13, 2) == (3, 75), "slot 13 of queue 9 must be bank 3 row 75 at offset 2")

    progress("header: pack and unpack every field")
    fields = {name: rng.getrandbits(width) for name, (lsb, width) in HEADER_FIELDS.items()}
    check(unpack_header(pack_header(**fields)) == fields, "header fields overlap")

    progress("link: clean run")
    counts, discarded, _, _ = run_link(3000, 0.0, {}, seed)
    check(min(counts) > 500 and discarded == [0, 0], f"clean run delivered only {counts}")
    progress(f"link: clean run delivered {counts}")

    progress("link: 1% flit errors, NAK, timer and replay")
    counts, discarded, _, _ = run_link(6000, 0.01, {}, seed + 1)
    check(min(counts) > 500 and discarded == [0, 0], f"error run delivered only {counts}")
    progress(f"link: error run delivered {counts}")

    progress("link: instance 2 blocked at port B from cycle 1500 to 3000")
    counts, discarded, drops, flags = run_link(4500, 0.002, {}, seed + 3, {1500: 0x04, 3000: 0x00})
    check(discarded == [0, 0] and min(counts) > 500, f"block run delivered only {counts}")
    check(drops[0] == 0 and drops[1] > 50, f"block run dropped {drops} requests")
    check(flags == [0x00, 0x04], f"block run flagged instances {flags[0]:#04x} and {flags[1]:#04x}, not 0x00 and 0x04")
    progress(f"link: block run delivered {counts}, port B dropped {drops[1]} requests of instance 2 "
             f"and flagged {flags[1]:#04x}")

    progress("link: window of instance 1 at port B cut to granules 0 to 15 from cycle 1000")
    window = [(0, 15), (GRANULE_MAX, 0)]
    counts, discarded, drops, flags = run_link(4500, 0.002, {}, seed + 4, window_at={1000: (1, window)})
    check(discarded == [0, 0] and min(counts) > 500, f"window run delivered only {counts}")
    check(drops[0] == 0 and drops[1] > 50, f"window run dropped {drops} requests")
    check(flags == [0x00, 0x02], f"window run flagged instances {flags[0]:#04x} and {flags[1]:#04x}, not 0x00 and 0x02")
    progress(f"link: window run delivered {counts}, port B dropped {drops[1]} requests of instance 1 "
             f"and flagged {flags[1]:#04x}")

    progress("address check: block bit against both windows")
    port = Port("C", rng)
    port.windows[4] = [(GRANULE_MAX, 0), (GRANULE_MAX, 0)]
    port.windows[5] = [(0x100, 0x1FF), (GRANULE_MAX, 0)]
    address = 0x180 << GRANULE_LSB
    check(port.address_ok(5, address) and not port.address_ok(4, address), "window of instance 5")
    port.instance_block = 1 << 5
    check(not port.address_ok(5, address), "a blocked instance passes its window")
    port.instance_block = 0xFF & ~(1 << 5)
    check(port.address_ok(5, address), "another instance's block bit blocks instance 5")
    port.core_reset()
    check(port.instance_block == 0 and not port.address_ok(5, address), "core reset keeps the block or windows")

    progress("drop flags: each instance sets its own bit, one edge after its drop")

    def drop(port, instance, vc=0):
        header = unpack_header(pack_header(type=REQUEST, instance=instance, vc=vc, seq=port.expected))
        port.receive_sequenced(header, address << WORD_BITS, lambda queue, payload: None)

    for instance in range(INSTANCES):
        port = Port("C", rng)
        port.windows[instance] = [(GRANULE_MAX, 0), (GRANULE_MAX, 0)]
        drop(port, instance, instance % 4)
        check(port.read_drop_instances() == 0, f"instance {instance} flagged before the edge")
        port.drop_flags_edge()
        check(port.read_drop_instances() == 1 << instance, f"a drop of instance {instance} flags {port.read_drop_instances():#04x}")
        port.windows[instance] = [(0x100, 0x1FF), (GRANULE_MAX, 0)]
        drop(port, instance)
        port.drop_flags_edge()
        check(port.addr_drops == 1 and port.read_drop_instances() == 1 << instance, "a queued request changes the flags")

    progress("drop flags: a write of 1 clears its bit, a write of 0 and bits 31:8 leave them")
    port = Port("C", rng)
    port.windows = [[(GRANULE_MAX, 0), (GRANULE_MAX, 0)] for _ in range(INSTANCES)]
    for instance in (1, 5, 6):
        drop(port, instance)
    port.drop_flags_edge()
    for _ in range(3):
        port.drop_flags_edge()
    check(port.read_drop_instances() == 0x62, "flags do not stay set")
    port.write_drop_instances(0xFFFFFF00)
    port.drop_flags_edge()
    check(port.read_drop_instances() == 0x62, "a write of 0 or of bits 31:8 clears a flag")
    port.write_drop_instances(0x20)
    port.drop_flags_edge()
    check(port.read_drop_instances() == 0x42, "a write of 0x20 clears other bits or keeps bit 5")

    progress("drop flags: a drop and a clear of one bit on one edge leave it set")
    for offset in (-2, -1, 0, 1, 2):
        port = Port("C", rng)
        port.windows[5] = [(GRANULE_MAX, 0), (GRANULE_MAX, 0)]
        for step in range(-3, 4):
            if step == offset:
                drop(port, 5)
            if step == 0:
                port.write_drop_instances(0x20)
            port.drop_flags_edge()
        expected = 0x20 if offset >= 0 else 0x00
        check(port.read_drop_instances() == expected,
              f"a drop {offset:+d} edges from the clear leaves {port.read_drop_instances():#04x}, not {expected:#04x}")

    progress("drop flags: write back what was read, and read again after a ring time-out")
    port = Port("C", rng)
    port.windows = [[(GRANULE_MAX, 0), (GRANULE_MAX, 0)] for _ in range(INSTANCES)]
    drop(port, 5)
    port.drop_flags_edge()
    seen = port.read_drop_instances()
    drop(port, 3)
    port.drop_flags_edge()
    port.write_drop_instances(seen)
    port.drop_flags_edge()
    check(port.read_drop_instances() == 0x08, "writing back the value read loses a later drop of another instance")
    drop(port, 5)
    port.drop_flags_edge()
    again = port.read_drop_instances()
    port.write_drop_instances(again)
    port.drop_flags_edge()
    check(again == 0x28 and port.read_drop_instances() == 0, "a read again before the write does not show the new drop")
    drop(port, 5)
    port.drop_flags_edge()
    port.write_drop_instances(again)
    port.drop_flags_edge()
    check(port.read_drop_instances() == 0, "a repeated write of the old value must clear the new drop unseen")

    progress("drop flags: the core reset clears them, and the first drop after it sets its bit; "
             "the model has no ring nodes, so the ring reset, which leaves the flags, is not modelled")
    port.drop_instances = 0xFF
    port.core_reset()
    check(port.read_drop_instances() == 0, "core reset keeps the flags")
    drop(port, 7)
    port.drop_flags_edge()
    check(port.read_drop_instances() == 0x80, "the first drop after a core reset is not flagged")

    progress("link: partner reset in mid-traffic")
    counts, discarded, _, _ = run_link(6000, 0.002, {2500: 1}, seed + 2)
    progress(f"link: reset run delivered {counts}, discarded {discarded}")

    progress(f"throughput ceiling: {throughput_ceiling():.1f} transmit, "
             f"{throughput_ceiling(-200):.1f} receive at -200 ppm")
    check(f"{throughput_ceiling():.1f}" == "999.5", "transmit ceiling")
    check(f"{throughput_ceiling(-200):.1f}" == "999.3", "receive ceiling")

    progress("constants")
    print_constants()


def main():
    parser = argparse.ArgumentParser(
        description="Reference model of the link: CRC, scrambler, markers, queue slots, "
                    "go-back-N replay and credits.",
        epilog="--inject-fault corrupts flits on purpose, so that the self-test must fail; "
               "use it to see the self-test fail.")
    parser.add_argument("--self-test", action="store_true", help="run every check and print progress")
    parser.add_argument("--inject-fault", action="store_true", help="corrupt sealed flits during the self-test")
    parser.add_argument("--constants", action="store_true", help="print the CRC constants and shift columns")
    parser.add_argument("--seed", type=int, default=1, help="random seed (default 1)")
    args = parser.parse_args()

    if args.constants:
        print_constants()
    if args.self_test:
        try:
            self_test(args.inject_fault, args.seed)
        except AssertionError as error:
            print(f"SELF-TEST FAIL: {error}", flush=True)
            return 1
        print("SELF-TEST PASS", flush=True)
    if not (args.constants or args.self_test):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
