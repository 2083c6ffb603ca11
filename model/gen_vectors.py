#!/usr/bin/env python3
"""Meter vector generator"""

import argparse
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fcm_model import (FcmModel, MeterConfig, Request, GREEN, YELLOW, RED, UNCOLORED,
                       SLICES, SAMPLE_OFFSET, FORWARD_DISTANCE, unpack_result)

SEED = 2698
FIRST_TIME = 20000
END_TIME = 79900
UNIT = 1024

KIND_END = 0
KIND_CONFIG = 1
KIND_REQUEST = 2
KIND_RESULT = 3

PROFILES = {
    "small blind": MeterConfig(cir=40, pir=160, cbs=4, pbs=12, color_aware=0),
    "small aware": MeterConfig(cir=64, pir=300, cbs=6, pbs=20, color_aware=1),
    "large aware": MeterConfig(cir=50000, pir=65535, cbs=30000, pbs=32767, color_aware=1),
    "large blind": MeterConfig(cir=65535, pir=65535, cbs=32767, pbs=32767, color_aware=0,
                               reserved=1),
    "medium aware": MeterConfig(cir=700, pir=2500, cbs=40, pbs=150, color_aware=1,
                                reserved=1),
    "medium blind": MeterConfig(cir=900, pir=1800, cbs=30, pbs=60, color_aware=0),
    "no committed": MeterConfig(cir=0, pir=500, cbs=0, pbs=30, color_aware=1),
    "equal rates": MeterConfig(cir=200, pir=200, cbs=10, pbs=10, color_aware=0),
}

UNCONFIGURED_LOCAL = 100


def line(kind, field, payload):
    return "%02x%014x%016x" % (kind, field, payload)


def vary(config, rng):
    """Scale a profile's numbers by up to 20% within their field widths."""
    def scale(value, limit):
        return max(0, min(limit, round(value * rng.uniform(0.8, 1.2))))

    return MeterConfig(cir=scale(config.cir, 0xFFFF),
                       pir=scale(config.pir, 0xFFFF),
                       cbs=scale(config.cbs, 0x7FFF),
                       pbs=scale(config.pbs, 0x7FFF),
                       color_aware=config.color_aware,
                       reserved=config.reserved)


class Schedule:
    def __init__(self):
        self.requests = {}
        self.reservations = []

    def free(self, time):
        return time not in self.requests

    def place(self, time, request):
        if time in self.requests:
            raise ValueError("cycle %d already holds a request" % time)
        if not FIRST_TIME <= time < END_TIME:
            raise ValueError("cycle %d is outside the vector span" % time)
        self.requests[time] = request

    def reserve(self, meter, start, end):
        self.reservations.append((meter, start - 8, end + 8))

    def reserved(self, meter, time):
        return any(m == meter and start <= time <= end
                   for m, start, end in self.reservations)

    def next_free(self, time):
        while not self.free(time):
            time += 1
        return time


def flow_in_slice(rng, slice_index):
    return rng.randrange(512) << 3 | slice_index


def metered(meter, flow, byte_count, color):
    return Request(flow=flow, meter=meter, meter_en=1, bytes=byte_count, color=color, tag=0)


def main():
    parser = argparse.ArgumentParser(description="Write the meter vector file from the model.")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--output", default=os.path.join(root, "tests", "cases", "meter_vectors.hex"))
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    schedule = Schedule()

    # Assign meters to slices
    print("gen_vectors: configuring meters")
    configs = {}
    roles = {}
    for s in range(SLICES):
        small = ["small blind", "small aware"] if s % 2 == 0 else ["small aware", "small blind"]
        large = "large aware" if s % 2 == 0 else "large blind"
        other = ["medium aware", "medium blind", "no committed", "equal rates"][s % 4]
        locals_used = {UNCONFIGURED_LOCAL}
        for role, profile, local in (("sweep", small[0], 0),
                                     ("sweep", small[1], 255),
                                     ("flood", large, None),
                                     ("flood", other, None)):
            while local is None or local in locals_used:
                local = rng.randrange(1, 255)
            locals_used.add(local)
            meter = local << 3 | s
            config = PROFILES[profile] if s < 2 else vary(PROFILES[profile], rng)
            configs[meter] = config
            roles[meter] = (role, profile)
    print("gen_vectors: %d meters in %d profiles"
          % (len(configs), len({profile for _, profile in roles.values()})))

    def meters_with(role, slice_index):
        return [m for m in sorted(configs) if roles[m][0] == role and m & 7 == slice_index]

    def color_for(meter):
        if configs[meter].color_aware and rng.random() < 0.25:
            return rng.randrange(4)
        return rng.choice([GREEN, UNCOLORED])

    # Distance sweep, trains of every meter interleaved around unit boundaries
    print("gen_vectors: distance sweep")
    distances = [1, 2, 3, 4, 5, 6, 6, 5, 4, 3, 2, 1]
    sweep_meters = [m for s in range(SLICES) for m in meters_with("sweep", s)]
    time = FIRST_TIME
    for round_index in range(3):
        boundary = ((time + SAMPLE_OFFSET) // UNIT + 1) * UNIT
        last = boundary
        for meter in rng.sample(sweep_meters, len(sweep_meters)):
            train = distances if round_index == 0 else rng.sample(distances, len(distances))
            offsets = [0]
            for distance in train:
                offsets.append(offsets[-1] + distance)
            start = boundary - SAMPLE_OFFSET - offsets[-1] + rng.randrange(1, 8)
            while not all(schedule.free(start + offset) for offset in offsets):
                start += 1
            flow = flow_in_slice(rng, meter & 7)
            for offset in offsets:
                if rng.random() < 0.3:
                    flow = flow_in_slice(rng, meter & 7)
                schedule.place(start + offset, metered(meter, flow, rng.randrange(20, 180),
                                                       color_for(meter)))
            schedule.reserve(meter, start, start + offsets[-1])
            last = max(last, start + offsets[-1])
        time = last + rng.randrange(300, 600)
    sweep_end = time
    print("gen_vectors: sweep ends at %d" % sweep_end)

    # Back-to-back floods across unit boundaries, then again after a refill
    print("gen_vectors: floods")
    time = sweep_end + 200
    flood_meters = [m for s in range(SLICES) for m in meters_with("flood", s)]
    for repeat in range(2):
        for meter in flood_meters:
            length = rng.randrange(25, 60)
            start = time
            if rng.random() < 0.5:
                boundary = ((time + SAMPLE_OFFSET) // UNIT + 1) * UNIT
                start = max(time, boundary - SAMPLE_OFFSET - rng.randrange(5, length - 5))
            large = roles[meter][1].startswith("large")
            same_flow = rng.random() < 0.5
            flow = flow_in_slice(rng, meter & 7)
            for at in range(start, start + length):
                if large:
                    byte_count = 65535 if rng.random() < 0.6 else rng.randrange(30000, 65536)
                else:
                    byte_count = rng.randrange(40, 600)
                if not same_flow:
                    flow = flow_in_slice(rng, meter & 7)
                schedule.place(at, metered(meter, flow, byte_count, color_for(meter)))
            schedule.reserve(meter, start, start + length)
            time = start + length + rng.randrange(60, 400)
    flood_end = time
    print("gen_vectors: floods end at %d" % flood_end)

    # Short trains on every unit boundary of a stretch, all distances
    print("gen_vectors: unit boundaries")
    all_meters = sorted(configs)
    time = flood_end + 100
    boundary_end = time + 12 * UNIT
    while True:
        boundary = ((time + SAMPLE_OFFSET) // UNIT + 1) * UNIT
        if boundary > boundary_end:
            break
        for meter in rng.sample(all_meters, 3):
            at = schedule.next_free(boundary - SAMPLE_OFFSET - rng.randrange(0, 12))
            first = at
            for _ in range(rng.randrange(3, 8)):
                schedule.place(at, metered(meter, flow_in_slice(rng, meter & 7),
                                           rng.randrange(0, 1500), color_for(meter)))
                at = schedule.next_free(at + rng.randrange(1, 7))
            schedule.reserve(meter, first, at)
        time = boundary
    print("gen_vectors: boundaries end at %d" % time)

    # Background and random traffic
    print("gen_vectors: random traffic")
    unconfigured = [UNCONFIGURED_LOCAL << 3 | s for s in range(SLICES)]
    hot = rng.sample(all_meters, 3)

    def random_request(at):
        draw = rng.random()
        color = rng.randrange(4)
        byte_choice = rng.random()
        if byte_choice < 0.05:
            byte_count = 0
        elif byte_choice < 0.10:
            byte_count = 65535
        elif byte_choice < 0.60:
            byte_count = rng.randrange(40, 1600)
        else:
            byte_count = rng.randrange(65536)

        if draw < 0.10:
            return Request(flow=rng.randrange(4096), meter=rng.randrange(2048), meter_en=0,
                           bytes=byte_count, color=color, tag=0)
        if draw < 0.14:
            meter = rng.choice(all_meters)
            flow = flow_in_slice(rng, (meter + rng.randrange(1, 8)) & 7)
            return Request(flow=flow, meter=meter, meter_en=1, bytes=byte_count, color=color, tag=0)
        if draw < 0.16:
            meter = rng.choice(unconfigured)
        elif draw < 0.50 and at >= boundary_end:
            meter = rng.choice(hot)
        else:
            meter = rng.choice(all_meters)
        if schedule.reserved(meter, at):
            return None
        return Request(flow=flow_in_slice(rng, meter & 7), meter=meter, meter_en=1,
                       bytes=byte_count, color=color, tag=0)

    at = FIRST_TIME
    while at < END_TIME:
        if at < boundary_end:
            density = 0.02
        else:
            density = 0.25 if at % 1000 < 200 else 0.01
        if schedule.free(at) and rng.random() < density:
            request = random_request(at)
            if request is not None:
                schedule.place(at, request)
        at += 1

    # Tag requests in time order
    times = sorted(schedule.requests)
    for sequence, at in enumerate(times):
        schedule.requests[at].tag = sequence | rng.randrange(512) << 13
    print("gen_vectors: %d requests from %d to %d" % (len(times), times[0], times[-1]))

    # Compute results
    print("gen_vectors: running the model")
    model = FcmModel()
    for meter in sorted(configs):
        model.write_config(meter, configs[meter].pack())
    results = []
    updates = Counter()
    for at in times:
        results.append(model.request(at, schedule.requests[at].pack()))
        update = model.last_update
        if update is None:
            continue
        updates[update.base] += 1
        config = model.meters[schedule.requests[at].meter].config
        if update.elapsed and (update.committed_sum > 64 * config.cbs
                               or update.peak_sum > 64 * config.pbs):
            updates["saturated refill"] += 1
        if max(update.committed_sum, update.peak_sum) >> 21:
            updates["refill sum past 21 bits"] += 1
    print("gen_vectors: meter updates: %s" % dict(updates))

    # Check the stream and report coverage
    assert times[0] >= FIRST_TIME
    assert times[-1] - times[0] < 60000
    assert 2000 <= len(times) <= 5000
    report_coverage(schedule, times, results, configs, roles)

    # Write the file
    lines = ["// Generated by model/gen_vectors.py from the reference model (seed %d)." % SEED,
             "// Rebuild with: python3 model/gen_vectors.py",
             "// Each word is {kind[7:0], field[55:0], payload[63:0]}.",
             "// Meter configuration"]
    lines += [line(KIND_CONFIG, meter, configs[meter].pack()) for meter in sorted(configs)]
    lines.append("// Requests")
    lines += [line(KIND_REQUEST, at, schedule.requests[at].pack()) for at in times]
    lines.append("// Expected results")
    lines += [line(KIND_RESULT, 0, result) for result in results]
    lines.append("// End")
    lines.append(line(KIND_END, 0, 0))
    words = sum(1 for text in lines if not text.startswith("//"))
    assert words <= 65536

    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("gen_vectors: wrote %d words to %s" % (words, arguments.output))


def report_coverage(schedule, times, results, configs, roles):
    colors = Counter()
    input_colors = Counter()
    slices = Counter()
    distance_count = Counter()
    boundary_forwards = 0
    kinds = Counter()
    byte_edges = Counter()
    previous = {}

    for at, result in zip(times, results):
        request = schedule.requests[at]
        color, _ = unpack_result(result)
        slices[request.flow & 7] += 1
        input_colors[request.color] += 1
        if request.bytes in (0, 65535):
            byte_edges[request.bytes] += 1
        if not request.meter_en:
            kinds["meter_en low"] += 1
            continue
        if request.meter & 7 != request.flow & 7:
            kinds["misrouted"] += 1
            continue
        if request.meter not in configs:
            kinds["unconfigured"] += 1
            continue
        kinds["metered"] += 1
        colors[(roles[request.meter][1], color)] += 1
        if request.meter in previous:
            distance = at - previous[request.meter]
            distance_count[min(distance, 7)] += 1
            before = (previous[request.meter] + SAMPLE_OFFSET) // UNIT
            if distance <= FORWARD_DISTANCE and (at + SAMPLE_OFFSET) // UNIT != before:
                boundary_forwards += 1
        previous[request.meter] = at

    names = {GREEN: "green", YELLOW: "yellow", RED: "red"}
    print("gen_vectors: requests by kind: %s" % dict(kinds))
    print("gen_vectors: requests by slice: %s" % [slices[s] for s in range(SLICES)])
    print("gen_vectors: input colors: %s" % [input_colors[c] for c in range(4)])
    print("gen_vectors: bytes 0 and 65535: %d and %d" % (byte_edges[0], byte_edges[65535]))
    print("gen_vectors: same-meter distances 1..6 and 7+: %s"
          % [distance_count[d] for d in range(1, 8)])
    print("gen_vectors: forwarded updates across a unit boundary: %d" % boundary_forwards)
    for profile in sorted({profile for _, profile in roles.values()}):
        print("gen_vectors: %-13s %s" % (profile, ", ".join(
            "%s %d" % (names[c], colors[(profile, c)]) for c in (GREEN, YELLOW, RED))))

    assert all(distance_count[d] > 0 for d in range(1, 7))
    assert all(slices[s] > 0 for s in range(SLICES))
    assert all(input_colors[c] > 0 for c in range(4))
    assert byte_edges[0] and byte_edges[65535] and boundary_forwards
    assert kinds["misrouted"] and kinds["meter_en low"] and kinds["unconfigured"]


if __name__ == "__main__":
    main()
