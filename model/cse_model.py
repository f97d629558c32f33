"""Transaction-level model of trento_cse at its ports and registers.

Events take effect in the order of the calls, so segments must be given in the
order in which the result stage takes their hashes, which for mixed IPv4 and
IPv6 traffic is not the order in which they arrived.
"""

from dataclasses import dataclass, field
from typing import List, Optional

from .cookie import MASK32, cookie_age, cookie_fields, mac_message, make_cookie, mss_index_for, split_hash
from .formats import context_record, descriptor_beats
from .segment import ParseDrop, ParsedSegment, Segment, SegmentParser
from .siphash import key_words, siphash24
from .tables import FreeRing, HalfOpenEntry, HalfOpenTable

BLOCK_ID = 0x7C5E0001
MSS_TABLE_RESET = (536, 1200, 1360, 1400, 1440, 1452, 1460, 8960)
MAX_AGE_RESET = 4
MAX_AGE_LIMIT = 14
FLOOD_HIGH_RESET = 768
FLOOD_LOW_RESET = 512
TICKS_SINCE_COMMIT_LIMIT = 15

COUNTERS = (
    "SEG_SYN",
    "SEG_ACK",
    "DROP_MALFORMED",
    "DROP_STRAY_BEAT",
    "DROP_OTHER_FLAGS",
    "DROP_NO_KEY",
    "ACK_FAIL_AGE",
    "ACK_FAIL_MAC",
    "SYNACK_SENT",
    "HO_INSERT",
    "HO_SET_FULL",
    "HO_FLOOD_SKIP",
    "HO_HIT",
    "HO_EXPIRED",
    "CONN_OPEN",
    "DROP_NO_ID",
    "IDRET_DROP_FULL",
)

# Name, word offset and number of words
REGISTER_MAP = (
    ("ID", 0x000, 1),
    ("STATUS", 0x004, 1),
    ("TICK_PERIOD", 0x008, 1),
    ("TICK_COUNT", 0x00C, 1),
    ("MAX_AGE", 0x010, 1),
    ("FLOOD_HIGH", 0x014, 1),
    ("FLOOD_LOW", 0x018, 1),
    ("OCCUPANCY", 0x01C, 1),
    ("FREE_IDS", 0x020, 1),
    ("KEY_STAGE", 0x030, 4),
    ("KEY_COMMIT", 0x040, 1),
    ("MSS_TABLE", 0x080, 8),
    ("COUNTERS", 0x100, len(COUNTERS)),
)
REGISTERS = {name: offset for name, offset, _ in REGISTER_MAP}

OKAY = "OKAY"
ERROR = "ERROR"


def counter_address(name):
    return REGISTERS["COUNTERS"] + 4 * COUNTERS.index(name)


@dataclass
class Outcome:
    """What became of one segment or beat run.

    kind is one of synack, open, malformed, stray, other, no_key, fail_age,
    fail_mac and no_id."""
    kind: str
    segment: Optional[ParsedSegment] = None
    reason: str = ""
    cookie: Optional[int] = None
    hash: Optional[int] = None
    set_index: Optional[int] = None
    fingerprint: Optional[int] = None
    stored: bool = False
    hit: bool = False
    connection_id: Optional[int] = None
    descriptor: List[int] = field(default_factory=list)
    record: Optional[int] = None


class CseModel:
    def __init__(self):
        self.core_reset()

    # Reset and init

    def core_reset(self, hold=False):
        """A core reset and its init sequence. With hold, the block stays in reset until release_core_reset."""
        self.in_reset = hold
        self.parser = SegmentParser()
        self.table = HalfOpenTable()
        self.ring = FreeRing()
        self.flood = False

        self.tick_period = 0
        self.tick_count = 0
        self.max_age = MAX_AGE_RESET
        self.flood_high = FLOOD_HIGH_RESET
        self.flood_low = FLOOD_LOW_RESET
        self.mss_table = list(MSS_TABLE_RESET)
        self.key_stage = 0
        self.current_key = 0
        self.previous_key = 0
        self.current_valid = False
        self.previous_valid = False
        self.commit_armed = False
        self.ticks_since_commit = 0
        self.counters = {name: 0 for name in COUNTERS}

        self.descriptors = []
        self.records = []
        self.outcomes = []

    def release_core_reset(self):
        self.in_reset = False

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, MASK32)

    # Time and keys

    def tick(self, count=1):
        """Advances the tick count. An armed commit takes effect in the same cycle as the tick."""
        for _ in range(count):
            self.tick_count = (self.tick_count + 1) & MASK32
            if self.commit_armed:
                self.previous_key = self.current_key
                self.previous_valid = self.current_valid
                self.current_key = self.key_stage
                self.current_valid = True
                self.commit_armed = False
                self.ticks_since_commit = 0
            else:
                self.ticks_since_commit = min(self.ticks_since_commit + 1, TICKS_SINCE_COMMIT_LIMIT)

    def stage_key(self, key):
        """Writes KEY_STAGE and arms a commit, as software does."""
        for i, word in enumerate(key_words(key)):
            self.write(REGISTERS["KEY_STAGE"] + 4 * i, word)
        self.write(REGISTERS["KEY_COMMIT"], 1)

    def install_key(self, key):
        """Stages a key and ticks once, so that it is the current key."""
        self.stage_key(key)
        self.tick()

    # Half-open table state

    def update_flood(self):
        occupancy = self.table.occupancy
        if occupancy >= self.flood_high:
            self.flood = True
        elif occupancy <= self.flood_low:
            self.flood = False

    def scrub(self):
        """One whole scrubber walk: retires every expired entry."""
        retired = self.table.scrub(self.tick_count, self.max_age)
        for _ in range(retired):
            self.count("HO_EXPIRED")
        self.update_flood()
        return retired

    # ID return port

    def return_id(self, connection_id):
        """Returns False when the ring is full and the ID was dropped."""
        self.require_out_of_reset()
        if self.ring.push(connection_id):
            return True
        self.count("IDRET_DROP_FULL")
        return False

    # Segment input port

    def require_out_of_reset(self):
        if self.in_reset:
            raise RuntimeError("the port is not ready while the core domain is in reset")

    def send_beat(self, beat):
        """Takes one beat. Returns the Outcome of the segment it ends, or None."""
        self.require_out_of_reset()
        result = self.parser.feed(beat)
        if result is None:
            return None
        if isinstance(result, ParseDrop):
            if result.kind == "stray":
                self.count("DROP_STRAY_BEAT")
                outcome = Outcome("stray")
            else:
                self.count("DROP_MALFORMED")
                outcome = Outcome("malformed", reason=result.reason)
        else:
            outcome = self.process(result)
        self.outcomes.append(outcome)
        return outcome

    def send(self, segment):
        """Sends a Segment, or a list of beats. Returns the outcomes of the segments they end."""
        beats = segment.beats() if isinstance(segment, Segment) else segment
        outcomes = [self.send_beat(beat) for beat in beats]
        return [outcome for outcome in outcomes if outcome is not None]

    def process(self, segment):
        segment_class = segment.segment_class
        if segment_class == "syn":
            return self.process_syn(segment)
        if segment_class == "ack":
            return self.process_ack(segment)
        self.count("DROP_OTHER_FLAGS")
        return Outcome("other", segment)

    def hash_segment(self, key, segment, isn, tick, mss_index, window_scale):
        message = mac_message(segment.ipv6, segment.src_addr, segment.dst_addr, segment.src_port,
                              segment.dst_port, isn, tick, mss_index, window_scale)
        return siphash24(key, message)

    def process_syn(self, segment):
        self.count("SEG_SYN")
        if not self.current_valid:
            self.count("DROP_NO_KEY")
            return Outcome("no_key", segment)

        mss_index = mss_index_for(segment.mss, self.mss_table)
        result = self.hash_segment(self.current_key, segment, segment.seq, self.tick_count,
                                   mss_index, segment.window_scale)
        mac, set_index, fingerprint = split_hash(result)
        cookie = make_cookie(self.tick_count, mss_index, segment.window_scale, mac)

        stored = False
        if self.flood:
            self.count("HO_FLOOD_SKIP")
        else:
            entry = HalfOpenEntry(fingerprint=fingerprint, tick=self.tick_count, mss=segment.mss,
                                  window_scale=segment.window_scale, sack_permitted=segment.sack_permitted,
                                  timestamps=segment.timestamps_present, ts_value=segment.ts_value)
            placed = self.table.insert(set_index, entry, self.tick_count, self.max_age)
            if placed is None:
                self.count("HO_SET_FULL")
            else:
                stored = True
                self.count("HO_INSERT")
                if placed[1]:
                    self.count("HO_EXPIRED")
                self.update_flood()

        timestamps = stored and segment.timestamps_present
        beats = descriptor_beats(
            ipv6=segment.ipv6,
            window_scale=segment.window_scale,
            mss_index=mss_index,
            timestamps=timestamps,
            sack_permitted=stored and segment.sack_permitted,
            stored=stored,
            seq=cookie,
            ack=(segment.seq + 1) & MASK32,
            ts_echo=segment.ts_value if timestamps else 0,
            peer_addr=segment.src_addr,
            local_addr=segment.dst_addr,
            peer_port=segment.src_port,
            local_port=segment.dst_port)
        self.count("SYNACK_SENT")
        self.descriptors.append(beats)
        return Outcome("synack", segment, cookie=cookie, hash=result, set_index=set_index,
                       fingerprint=fingerprint, stored=stored, descriptor=beats)

    def process_ack(self, segment):
        self.count("SEG_ACK")
        if not self.current_valid:
            self.count("DROP_NO_KEY")
            return Outcome("no_key", segment)

        cookie = (segment.ack - 1) & MASK32
        age = cookie_age(self.tick_count, cookie)
        if age > self.max_age:
            self.count("ACK_FAIL_AGE")
            return Outcome("fail_age", segment, cookie=cookie)

        if age <= self.ticks_since_commit:
            key, key_valid = self.current_key, self.current_valid
        else:
            key, key_valid = self.previous_key, self.previous_valid
        if not key_valid:
            self.count("DROP_NO_KEY")
            return Outcome("no_key", segment, cookie=cookie)

        _, mss_index, window_scale, cookie_mac = cookie_fields(cookie)
        peer_isn = (segment.seq - 1) & MASK32
        result = self.hash_segment(key, segment, peer_isn, self.tick_count - age, mss_index, window_scale)
        mac, set_index, fingerprint = split_hash(result)
        if mac != cookie_mac:
            self.count("ACK_FAIL_MAC")
            return Outcome("fail_mac", segment, cookie=cookie, hash=result)

        way = self.table.lookup(set_index, fingerprint)
        hit = way is not None
        if hit:
            self.count("HO_HIT")

        connection_id = self.ring.pop()
        if connection_id is None:
            self.count("DROP_NO_ID")
            return Outcome("no_id", segment, cookie=cookie, hash=result, set_index=set_index,
                           fingerprint=fingerprint, hit=hit)

        if hit:
            entry = self.table.sets[set_index][way]
            self.table.invalidate(set_index, way)
            self.update_flood()
            mss, window_scale = entry.mss, entry.window_scale
            sack_permitted, timestamps = entry.sack_permitted, entry.timestamps
        else:
            mss = self.mss_table[mss_index]
            sack_permitted = timestamps = False

        record = context_record(
            connection_id=connection_id,
            ipv6=int(segment.ipv6),
            hit=int(hit),
            sack_permitted=int(sack_permitted),
            timestamps=int(timestamps),
            window_scale=window_scale,
            mss=mss,
            payload_length=segment.payload_length,
            peer_isn=peer_isn,
            local_isn=cookie,
            ts_recent=segment.ts_value if timestamps and segment.timestamps_present else 0,
            peer_port=segment.src_port,
            local_port=segment.dst_port,
            peer_addr=segment.src_addr,
            local_addr=segment.dst_addr,
            window=segment.window)
        self.count("CONN_OPEN")
        self.records.append(record)
        return Outcome("open", segment, cookie=cookie, hash=result, set_index=set_index,
                       fingerprint=fingerprint, hit=hit, connection_id=connection_id, record=record)

    # Register file

    @property
    def status(self):
        return (1
                | int(self.flood) << 1
                | int(self.current_valid) << 2
                | int(self.previous_valid) << 3
                | int(self.commit_armed) << 4
                | self.ticks_since_commit << 8)

    @staticmethod
    def decode(address):
        """Register name and index of a word address, or None when it is unmapped."""
        for name, offset, count in REGISTER_MAP:
            if offset <= address < offset + 4 * count:
                return name, (address - offset) // 4
        return None

    def access_error(self, address, size):
        return self.in_reset or size != 2 or address & 3 or not 0 <= address < 0x400 or self.decode(address) is None

    def read(self, address, size=2):
        """AHB-Lite read. Returns (response, data)."""
        if self.access_error(address, size):
            return ERROR, 0
        name, index = self.decode(address)
        values = {
            "ID": lambda: BLOCK_ID,
            "STATUS": lambda: self.status,
            "TICK_PERIOD": lambda: self.tick_period,
            "TICK_COUNT": lambda: self.tick_count,
            "MAX_AGE": lambda: self.max_age,
            "FLOOD_HIGH": lambda: self.flood_high,
            "FLOOD_LOW": lambda: self.flood_low,
            "OCCUPANCY": lambda: self.table.occupancy,
            "FREE_IDS": lambda: len(self.ring),
            "KEY_STAGE": lambda: key_words(self.key_stage)[index],
            "KEY_COMMIT": lambda: 0,
            "MSS_TABLE": lambda: self.mss_table[index],
            "COUNTERS": lambda: self.counters[COUNTERS[index]],
        }
        return OKAY, values[name]()

    def write(self, address, data, size=2):
        """AHB-Lite write. Returns the response."""
        if self.access_error(address, size):
            return ERROR
        name, index = self.decode(address)
        data &= MASK32
        if name == "TICK_PERIOD":
            self.tick_period = data
        elif name == "MAX_AGE":
            self.max_age = min(data & 0xF, MAX_AGE_LIMIT)
        elif name == "FLOOD_HIGH":
            self.flood_high = data & 0x7FF
            self.update_flood()
        elif name == "FLOOD_LOW":
            self.flood_low = data & 0x7FF
            self.update_flood()
        elif name == "KEY_STAGE":
            words = key_words(self.key_stage)
            words[index] = data
            self.key_stage = sum(word << (32 * i) for i, word in enumerate(words))
        elif name == "KEY_COMMIT":
            if data & 1:
                self.commit_armed = True
        elif name == "MSS_TABLE":
            self.mss_table[index] = data & 0xFFFF
        elif name == "COUNTERS":
            self.counters[COUNTERS[index]] = 0
        return OKAY

    def read_register(self, name, index=0):
        offset = REGISTERS[name] + 4 * index
        response, data = self.read(offset)
        if response != OKAY:
            raise RuntimeError(f"{name} read gave {response}")
        return data
