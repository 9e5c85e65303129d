import math
from dataclasses import dataclass

CORE_HZ = 82.5e6
STEP_SCALE = 65536
STEP_RESET = 1589
PROPORTIONAL_RESET = 2
INTEGRAL_RESET = 4

PREAMBLE = [1, 0, 1, 0, 1, 0, 1, 0]
DELIMITER = [1, 1]
FIELD_BITS = 13
IDLE_BITS = 4
IDLE_NEEDED_BITS = 2

EVENT_START = 0
EVENT_ADDRESS = 1
EVENT_DATA = 2
EVENT_STOP = 3


@dataclass
class Event:
    direction: int
    event_type: int
    data: int
    acknowledge: int
    end_sample: float = 0.0


def rate_step(rate):
    return round(rate * STEP_SCALE / CORE_HZ)


def bits_msb_first(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def frame_bits(event):
    fields = [event.direction]
    fields += bits_msb_first(event.event_type, 2)
    fields += bits_msb_first(event.data, 8)
    fields.append(event.acknowledge)
    parity = sum(fields) & 1
    return PREAMBLE + DELIMITER + fields + [parity]


def manchester_halves(bits):
    halves = []
    for bit in bits:
        halves += [0, 1] if bit else [1, 0]
    return halves


def line_samples(frames, rate, rate_error=0.0, phase=0.0, lead_bits=IDLE_BITS, idle_bits=IDLE_BITS):
    # frames are lists of half-bit levels, so a test can break a single bit
    halves = [1] * (2 * lead_bits)
    frame_ends = []
    for frame in frames:
        halves += frame
        frame_ends.append(len(halves))
        halves += [1] * round(2 * idle_bits)

    # phase shifts the line later by that fraction of a sample
    half_period = CORE_HZ / (rate * (1.0 + rate_error)) / 2.0
    count = math.ceil(len(halves) * half_period)
    samples = []
    for n in range(count):
        index = math.floor((n - phase) / half_period)
        samples.append(halves[min(max(index, 0), len(halves) - 1)])
    end_samples = [end * half_period + phase for end in frame_ends]
    return samples, end_samples


def encode_line(events, rate, rate_error=0.0, phase=0.0):
    frames = [manchester_halves(frame_bits(event)) for event in events]
    return line_samples(frames, rate, rate_error, phase)


def find_transition(samples, expected, window):
    best = None
    low = max(1, math.ceil(expected - window))
    high = min(len(samples) - 1, math.floor(expected + window))
    for i in range(low, high + 1):
        if samples[i] != samples[i - 1]:
            if best is None or abs(i - expected) < abs(best - expected):
                best = i
    return best


def read_frame(samples, edge, period):
    # a transition at index i lies between samples i - 1 and i
    header = PREAMBLE + DELIMITER
    bits = []
    middle = edge - 0.5 - period / 2.0
    while len(bits) < len(header) + FIELD_BITS:
        found = find_transition(samples, middle + period + 0.5, period / 4.0)
        if found is None:
            return None, middle + period
        middle = found - 0.5
        bits.append(samples[found])
        if len(bits) <= len(header) and bits[-1] != header[len(bits) - 1]:
            return None, middle + period / 2.0
    return bits[len(header):], middle + period / 2.0


def decode_line(samples, step=STEP_RESET):
    period = STEP_SCALE / step
    idle_needed = IDLE_NEEDED_BITS * period
    events = []
    errors = 0
    high_run = 0
    position = 0
    while position < len(samples):
        if samples[position]:
            high_run += 1
            position += 1
            continue
        if high_run < idle_needed:
            high_run = 0
            position += 1
            continue

        fields, end = read_frame(samples, position, period)
        if fields is None or sum(fields) & 1:
            errors += 1
        else:
            event_type = fields[1] << 1 | fields[2]
            data = 0
            for bit in fields[3:11]:
                data = data << 1 | bit
            events.append(Event(fields[0], event_type, data, fields[11], end))
        high_run = 0
        position = max(position + 1, math.floor(end))
    return events, errors
