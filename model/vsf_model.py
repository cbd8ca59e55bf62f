from dataclasses import dataclass, field, replace

EVENT_MODULUS = 1 << 16
COUNTER_MODULUS = 1 << 32
HISTOGRAM_LIMIT = 0xFFFF
SEED_SLOTS = 128
BIN_SLOTS = 4
BINS = 64
QUADRANTS = 4


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    beam_z: int = 0x800
    ratio1: int = 0x200
    ratio2: int = 0x300
    extrap: int = 0x100
    back: int = 0x100
    tol_z: int = 0x10
    tol_phi: int = 0x10
    min_charge: int = 0x00

    def registers(self):
        """Values of BEAM, RATIO, FIT and CUTS."""
        return (
            self.beam_z & 0xFFF,
            (self.ratio1 & 0x3FF) | (self.ratio2 & 0x3FF) << 16,
            (self.extrap & 0x3FF) | (self.back & 0x3FF) << 16,
            (self.tol_z & 0xFF) | (self.tol_phi & 0xFF) << 8 | (self.min_charge & 0xFF) << 16,
        )

    @staticmethod
    def from_registers(beam, ratio, fit, cuts):
        return Config(
            beam_z=beam & 0xFFF,
            ratio1=ratio & 0x3FF,
            ratio2=(ratio >> 16) & 0x3FF,
            extrap=fit & 0x3FF,
            back=(fit >> 16) & 0x3FF,
            tol_z=cuts & 0xFF,
            tol_phi=(cuts >> 8) & 0xFF,
            min_charge=(cuts >> 16) & 0xFF,
        )


DEFAULT_CONFIG = Config()


# WORDS

@dataclass(frozen=True)
class Word:
    data: int
    bop: int = 0
    eop: int = 0


def cluster_word(z, phi, charge):
    return (z & 0xFFF) | (phi & 0xFFF) << 12 | (charge & 0xFF) << 24


def cluster_fields(word):
    """z, phi and charge of a cluster word."""
    return word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0xFF


def quadrant_of(phi):
    return (phi >> 10) & 3


def bin_of(z, phi):
    return ((z >> 8) & 0xF) << 2 | ((phi >> 8) & 3)


# LINK RECEIVER

@dataclass
class Packet:
    number: int
    clusters: list = field(default_factory=list)
    ended: bool = False          # eop seen, or cut short by the next bop
    cut: bool = False
    header_index: int = 0        # count of bop words on this link before this one


def receive(words, bop_base=0):
    """Frame one link's accepted words into packets; returns packets and framing errors."""
    packets = []
    errors = 0
    current = None
    bops = bop_base

    for word in words:
        if word.bop:
            if current is not None:
                current.ended = True
                current.cut = True
                errors += 1

            current = Packet(number=word.data % EVENT_MODULUS, header_index=bops)
            bops += 1
            packets.append(current)

            if word.eop:
                current.ended = True
                current = None
            continue

        if current is None:
            errors += 1
            continue

        current.clusters.append(word.data)
        if word.eop:
            current.ended = True
            current = None

    return packets, errors


# INGEST

def older(a, b):
    """True when event number a is older than b."""
    return 1 <= (b - a) % EVENT_MODULUS <= EVENT_MODULUS // 2


def align(packets_per_link):
    """Match packets of the three links on the event number.

    Returns the opened events as lists of three packets, and the mismatch count.
    An opened event whose packets have not all ended is the last one returned.
    """
    pointers = [0, 0, 0]
    events = []
    mismatches = 0

    while all(pointers[link] < len(packets_per_link[link]) for link in range(3)):
        heads = [packets_per_link[link][pointers[link]] for link in range(3)]
        numbers = [head.number for head in heads]
        stale = [link for link in range(3)
                 if any(older(numbers[link], numbers[other]) for other in range(3))]

        if stale:
            for link in stale:
                mismatches += 1
                pointers[link] += 1
            continue

        events.append(heads)
        if not all(head.ended for head in heads):
            break
        pointers = [pointer + 1 for pointer in pointers]

    return events, mismatches


# MEMORIES

@dataclass
class QuadrantFill:
    seeds: list = field(default_factory=list)
    map1: list = field(default_factory=lambda: [[] for _ in range(BINS)])
    map2: list = field(default_factory=lambda: [[] for _ in range(BINS)])


def fill(packets, config):
    """Write one event's clusters into the four quadrants' memories."""
    quadrants = [QuadrantFill() for _ in range(QUADRANTS)]
    seeds_dropped = 0
    clusters_dropped = 0

    for layer, packet in enumerate(packets):
        for word in packet.clusters:
            z, phi, charge = cluster_fields(word)
            if charge < config.min_charge:
                continue

            quadrant = quadrants[quadrant_of(phi)]
            if layer == 0:
                if len(quadrant.seeds) < SEED_SLOTS:
                    quadrant.seeds.append((z, phi))
                else:
                    seeds_dropped += 1
                continue

            bins = quadrant.map1 if layer == 1 else quadrant.map2
            slot_list = bins[bin_of(z, phi)]
            if len(slot_list) < BIN_SLOTS:
                slot_list.append((z, phi))
            else:
                clusters_dropped += 1

    return quadrants, seeds_dropped, clusters_dropped


# ARITHMETIC

def start_cell(value, top):
    cell = value >> 8
    if not (value >> 7) & 1:
        cell -= 1
    return min(max(cell, 0), top)


def window_bins(z0, phi0, ratio, beam_z):
    """The four map bins of a seed's window on one layer, in reading order."""
    zc = beam_z + (((z0 - beam_z) * ratio) >> 8)
    z_start = start_cell(zc, 14)
    phi_start = start_cell(phi0 & 0x3FF, 2)
    return [
        z_start << 2 | phi_start,
        z_start << 2 | (phi_start + 1),
        (z_start + 1) << 2 | phi_start,
        (z_start + 1) << 2 | (phi_start + 1),
    ]


def window_candidates(bins_of_map, window):
    """Sixteen candidates of a window; None where the slot is empty."""
    candidates = []
    for index in range(16):
        slots = bins_of_map[window[index // 4]]
        slot = index % 4
        candidates.append(slots[slot] if slot < len(slots) else None)
    return candidates


def histogram_bin(seed, first, config):
    """Histogram bin of the line through a seed and a layer-1 cluster."""
    z0 = seed[0]
    dz = first[0] - z0
    zb = z0 - ((dz * config.back) >> 8)
    return (zb - config.beam_z + 512) >> 4


def accepted(seed, first, second, config):
    z0, phi0 = seed
    z1, phi1 = first
    z2, phi2 = second
    dz = z1 - z0
    dphi = phi1 - phi0
    z2p = z1 + ((dz * config.extrap) >> 8)
    phi2p = phi1 + ((dphi * config.extrap) >> 8)
    return abs(z2 - z2p) <= config.tol_z and abs(phi2 - phi2p) <= config.tol_phi


def saturating_add(value, amount=1):
    return min(value + amount, HISTOGRAM_LIMIT)


def quadrant_histogram(quadrant, config):
    """Histogram and out-of-range count of one partition for one event."""
    histogram = [0] * BINS
    out_of_range = 0

    for seed in quadrant.seeds:
        z0, phi0 = seed
        layer1 = window_candidates(quadrant.map1, window_bins(z0, phi0, config.ratio1, config.beam_z))
        layer2 = window_candidates(quadrant.map2, window_bins(z0, phi0, config.ratio2, config.beam_z))

        for first in layer1:
            if first is None:
                continue
            target = histogram_bin(seed, first, config)
            for second in layer2:
                if second is None or not accepted(seed, first, second, config):
                    continue
                if 0 <= target < BINS:
                    histogram[target] = saturating_add(histogram[target])
                else:
                    out_of_range = saturating_add(out_of_range)

    return histogram, out_of_range


# MERGE

def merge(histograms):
    return [sum(histogram[index] for histogram in histograms) for index in range(BINS)]


def peaks(merged):
    """Four highest bins, highest count first, ties to the lower bin."""
    order = sorted(range(BINS), key=lambda index: (-merged[index], index))
    return [(index, merged[index]) for index in order[:4]]


def vertex_packet(number, top_bins):
    words = [Word(number % EVENT_MODULUS, bop=1)]
    for position, (index, count) in enumerate(top_bins):
        words.append(Word((count & 0x3FFFF) | (index & 0x3F) << 24, eop=int(position == 3)))
    return words


# WHOLE MODEL

@dataclass
class EventResult:
    number: int
    config: Config
    packet: list
    seeds_dropped: int
    clusters_dropped: int
    triplets_dropped: int
    header_index: tuple          # per link, the bop count of the header that opened it
    histograms: list = None


@dataclass
class Counters:
    events: int = 0
    seeds_dropped: int = 0
    clusters_dropped: int = 0
    frame_errors: int = 0
    mismatches: int = 0
    triplets_dropped: int = 0

    def as_list(self):
        return [value % COUNTER_MODULUS for value in (
            self.events, self.seeds_dropped, self.clusters_dropped,
            self.frame_errors, self.mismatches, self.triplets_dropped)]


def process_event(packets, config):
    """Vertex packet and counts of one opened and closed event."""
    quadrants, seeds_dropped, clusters_dropped = fill(packets, config)
    results = [quadrant_histogram(quadrant, config) for quadrant in quadrants]
    histograms = [histogram for histogram, _ in results]
    triplets_dropped = sum(out_of_range for _, out_of_range in results)
    packet = vertex_packet(packets[0].number, peaks(merge(histograms)))
    return packet, seeds_dropped, clusters_dropped, triplets_dropped, histograms


def run(words_per_link, config_for_event, bop_base=(0, 0, 0)):
    """Model a stretch of traffic from a core reset on.

    words_per_link holds the words that each link transfers. config_for_event
    maps the index of an opened event to its working set (a list, a callable or
    one Config). bop_base gives the bop words that each link carried before.
    Returns the closed events' results and the status counters.
    """
    if isinstance(config_for_event, Config):
        single = config_for_event
        config_for_event = lambda index: single
    elif isinstance(config_for_event, list):
        table = config_for_event
        config_for_event = lambda index: table[index]

    counters = Counters()
    packets_per_link = []
    for link in range(3):
        packets, errors = receive(words_per_link[link], bop_base[link])
        packets_per_link.append(packets)
        counters.frame_errors += errors

    events, mismatches = align(packets_per_link)
    counters.mismatches = mismatches
    counters.events = len(events)

    results = []
    for index, packets in enumerate(events):
        config = config_for_event(index)
        packet, seeds, clusters, triplets, histograms = process_event(packets, config)
        counters.seeds_dropped += seeds
        counters.clusters_dropped += clusters
        if not all(packet_.ended for packet_ in packets):
            # Skip the event of an unclosed packet, which counts only as opened and filled.
            continue
        counters.triplets_dropped += triplets
        results.append(EventResult(
            number=packets[0].number, config=config, packet=packet,
            seeds_dropped=seeds, clusters_dropped=clusters, triplets_dropped=triplets,
            header_index=tuple(packet_.header_index for packet_ in packets),
            histograms=histograms))

    return results, counters


# WORKED EXAMPLES

def self_check():
    """Results worked out by hand; raises AssertionError on a difference."""
    config = DEFAULT_CONFIG

    # Seed z0 = 2100 projects to zc = 2152 with bit 7 clear, which starts the window at cell 7.
    assert window_bins(2100, 300, config.ratio1, config.beam_z) == [7 << 2 | 0, 7 << 2 | 1, 8 << 2 | 0, 8 << 2 | 1]
    # Layer 2 window start
    assert window_bins(2100, 300, config.ratio2, config.beam_z)[0] == 8 << 2 | 0
    # Phi start clamped high
    assert window_bins(2100, 0x3FF, config.ratio1, config.beam_z)[3] == 8 << 2 | 3
    # Z start clamped low
    assert window_bins(0, 0, config.ratio1, config.beam_z)[0] == 0
    # Z start clamped high
    assert window_bins(4095, 0, config.ratio1, config.beam_z)[2] == 15 << 2

    # With dz = 50 and dphi = 10 the prediction is z2p = 2200 and phi2p = 320, and zb = 2050 falls in bin 32.
    seed, first = (2100, 300), (2150, 310)
    assert accepted(seed, first, (2210, 330), config)
    assert accepted(seed, first, (2184, 304), config)
    assert not accepted(seed, first, (2217, 320), config)
    assert not accepted(seed, first, (2200, 337), config)
    assert histogram_bin(seed, first, config) == 32

    # Extrapolation 1.5 turns dz = -63 into -95 after the arithmetic shift, which gives z2p = 1842.
    steep = replace(config, extrap=0x180, back=0x0C0)
    seed, first = (2000, 500), (1937, 500)
    assert accepted(seed, first, (1842 + 16, 500), steep)
    assert not accepted(seed, first, (1842 - 17, 500), steep)
    # Back projection at 0.75
    assert histogram_bin(seed, first, steep) == 32
    # Bins just out of range
    assert histogram_bin((1535, 0), (1535, 0), config) == -1
    assert histogram_bin((2560, 0), (2560, 0), config) == 64
    assert histogram_bin((2559, 0), (2559, 0), config) == 63
    assert histogram_bin((1536, 0), (1536, 0), config) == 0

    # Peak ties to lower bin
    merged = [0] * BINS
    merged[9] = 7
    merged[5] = 7
    merged[40] = 9
    merged[2] = 7
    assert peaks(merged) == [(40, 9), (2, 7), (5, 7), (9, 7)]
    assert peaks([0] * BINS) == [(0, 0), (1, 0), (2, 0), (3, 0)]

    # Saturation and merged width
    value = 0
    for _ in range(70000):
        value = saturating_add(value)
    assert value == 65535
    assert merge([[65535] * BINS] * 4)[0] == 262140
    packet = vertex_packet(0x1_2345, [(63, 262140), (1, 0), (2, 0), (3, 0)])
    assert packet[0] == Word(0x2345, bop=1)
    assert packet[1].data == 0x3F0_3FFFC and packet[4].eop == 1

    # Packet framing errors
    words = [Word(5), Word(7, bop=1), Word(1), Word(9, bop=1, eop=1), Word(3, eop=1), Word(8, bop=1), Word(2, eop=1)]
    packets, errors = receive(words)
    assert errors == 3
    assert [(p.number, p.clusters, p.cut) for p in packets] == [(7, [1], True), (9, [], False), (8, [2], False)]
    words = [Word(7, bop=1), Word(1), Word(8, bop=1), Word(2, eop=1)]
    packets, errors = receive(words)
    assert errors == 1 and packets[0].cut and packets[0].clusters == [1]

    # Alignment across the wrap
    assert older(65535, 0) and not older(0, 65535)
    link = lambda *numbers: [Packet(number, ended=True) for number in numbers]
    events, mismatches = align([link(0, 1), link(65535, 0, 1), link(65535, 0, 1)])
    assert [event[0].number for event in events] == [0, 1] and mismatches == 2

    # Overflow and charge cut
    packets = [Packet(1, [cluster_word(100, 0, 50)] * 130 + [cluster_word(100, 0, 3)]),
               Packet(1, [cluster_word(300, 0, 50)] * 6),
               Packet(1, [cluster_word(300, 0x400, 50)] * 4)]
    quadrants, seeds, clusters = fill(packets, replace(config, min_charge=4))
    assert seeds == 2 and clusters == 2 and len(quadrants[0].seeds) == 128
    assert len(quadrants[1].map2[bin_of(300, 0)]) == 4


if __name__ == "__main__":
    self_check()
    print("model worked examples pass")
