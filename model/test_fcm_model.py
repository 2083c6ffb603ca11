"""Reference model unit tests"""

import contextlib
import io
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_trace
from fcm_model import (FcmModel, ApbModel, MeterConfig, MeterState, Record, Request,
                       pack_result, unpack_result, GREEN, YELLOW, RED, UNCOLORED, MASK64)

UNIT = 1024


def request(flow, meter, byte_count, color=GREEN, meter_en=1, tag=0):
    return Request(flow=flow, meter=meter, meter_en=meter_en, bytes=byte_count, color=color,
                   tag=tag).pack()


def configured(config, meter=5, **widths):
    model = FcmModel(**widths)
    model.write_config(meter, config.pack())
    return model


class MeterSequence:
    """Send requests to one meter and collect colors and stored states."""

    def __init__(self, model, meter=5, flow=13):
        self.model = model
        self.meter = meter
        self.flow = flow

    def send(self, time, byte_count, color=GREEN):
        result = self.model.request(time, request(self.flow, self.meter, byte_count, color))
        return unpack_result(result)[0]

    def state(self):
        return MeterState.unpack(self.model.read_state(self.meter))


class TestWords(unittest.TestCase):
    def test_request_word(self):
        print("test: request word layout")
        word = 0xAAF37BBEEFC56F23
        fields = Request(flow=0xF23, meter=0x456, meter_en=1, bytes=0xBEEF, color=3, tag=0x2ABCDE)
        self.assertEqual(fields.pack(), word)
        self.assertEqual(Request.unpack(word), fields)

    def test_result_word(self):
        print("test: result word layout")
        self.assertEqual(pack_result(YELLOW, 0x3FFFFF), 0xFFFFFD)
        self.assertEqual(unpack_result(0x00000E), (RED, 3))

    def test_config_word(self):
        print("test: configuration word layout")
        word = 0xC000FFFF56781234
        fields = MeterConfig(cir=0x1234, pir=0x5678, cbs=0x7FFF, pbs=1, color_aware=1, reserved=1)
        self.assertEqual(fields.pack(), word)
        self.assertEqual(MeterConfig.unpack(word), fields)

    def test_state_word(self):
        print("test: state word layout")
        word = 0xFFFFFC00003FFFFF
        fields = MeterState(tc=0x1FFFFF, tp=1, last=0x3FFFFF)
        self.assertEqual(fields.pack(), word)
        self.assertEqual(MeterState.unpack(word), fields)

    def test_record_word(self):
        print("test: record word layout")
        word = int("00000FFFFFFFFABC" "0000000000001000" "0000000000000002" "0123456789ABCDEF", 16)
        fields = Record(bytes=0x0123456789ABCDEF, packets=2, time=0x1000, flow=0xABC,
                        pass_number=0xFFFFFFFF)
        self.assertEqual(fields.pack(), word)
        self.assertEqual(Record.unpack(word), fields)
        with self.assertRaises(ValueError):
            Record.unpack(word | 1 << 236)


class TestDecision(unittest.TestCase):
    # Every update below samples meter time 9 (engine times 9216 to 10239)

    def test_color_blind(self):
        print("test: color-blind decisions")
        meter = MeterSequence(configured(MeterConfig(cir=100, pir=200, cbs=2, pbs=4)))
        steps = [(100, RED, GREEN, 28, 156),
                 (50, GREEN, YELLOW, 28, 106),
                 (100, YELLOW, YELLOW, 28, 6),
                 (7, GREEN, RED, 28, 6),
                 (6, UNCOLORED, GREEN, 22, 0),
                 (0, GREEN, GREEN, 22, 0)]
        for step, (byte_count, color, expected, tc, tp) in enumerate(steps):
            self.assertEqual(meter.send(10000 + step, byte_count, color), expected)
            self.assertEqual(meter.state(), MeterState(tc, tp, 9))

    def test_color_aware(self):
        print("test: color-aware decisions")
        config = MeterConfig(cir=100, pir=200, cbs=2, pbs=4, color_aware=1)
        meter = MeterSequence(configured(config))
        steps = [(10, RED, RED, 128, 256),
                 (10, YELLOW, YELLOW, 128, 246),
                 (10, UNCOLORED, GREEN, 118, 236),
                 (200, GREEN, YELLOW, 118, 36),
                 (40, GREEN, RED, 118, 36),
                 (36, YELLOW, YELLOW, 118, 0)]
        for step, (byte_count, color, expected, tc, tp) in enumerate(steps):
            self.assertEqual(meter.send(10000 + 3 * step, byte_count, color), expected)
            self.assertEqual(meter.state(), MeterState(tc, tp, 9))

    def test_saturation_at_burst(self):
        print("test: refill saturates at the burst sizes")
        meter = MeterSequence(configured(MeterConfig(cir=100, pir=1000, cbs=2, pbs=4)))
        self.assertEqual(meter.send(10000, 100), GREEN)
        self.assertEqual(meter.state(), MeterState(28, 156, 9))

        self.assertEqual(meter.send(10000 + 5 * UNIT, 128), GREEN)
        self.assertEqual(meter.state(), MeterState(0, 128, 14))
        self.assertEqual(meter.send(10001 + 5 * UNIT, 1), YELLOW)
        self.assertEqual(meter.state(), MeterState(0, 127, 14))

    def test_refill_across_unit_boundaries(self):
        print("test: refill at unit boundaries of the S2 cycle")
        meter = MeterSequence(configured(MeterConfig(cir=10, pir=30, cbs=4, pbs=8)))
        boundary = 12 * UNIT
        self.assertEqual(meter.send(boundary - 40, 256), GREEN)
        self.assertEqual(meter.send(boundary - 39, 256), YELLOW)
        self.assertEqual(meter.state(), MeterState(0, 0, 11))

        # Sample in cycle boundary - 1, still unit 11
        self.assertEqual(meter.send(boundary - 9, 1), RED)
        self.assertEqual(meter.state(), MeterState(0, 0, 11))

        # Sample in cycle boundary, unit 12, one cycle behind the last
        self.assertEqual(meter.send(boundary - 8, 10), GREEN)
        self.assertEqual(meter.state(), MeterState(0, 20, 12))

        self.assertEqual(meter.send(boundary + 3 * UNIT - 8, 31), YELLOW)
        self.assertEqual(meter.state(), MeterState(30, 79, 15))

    def test_full_width_wrap(self):
        print("test: 22-bit meter time wrap at full width")
        meter = MeterSequence(configured(MeterConfig(cir=100, pir=300, cbs=100, pbs=200)))
        start = ((1 << 22) - 3) * UNIT
        self.assertEqual(meter.send(start, 6400), GREEN)
        self.assertEqual(meter.state(), MeterState(0, 6400, (1 << 22) - 3))

        self.assertEqual(meter.model.age(5, start + 5 * UNIT + 8), 1)
        self.assertEqual(meter.send(start + 5 * UNIT, 500), GREEN)
        self.assertEqual(meter.state(), MeterState(0, 7400, 2))

    def test_unconfigured_meter(self):
        print("test: meter cleared by reset")
        meter = MeterSequence(FcmModel())
        self.assertEqual(meter.send(300, 0), GREEN)
        self.assertEqual(meter.send(301, 1), RED)
        self.assertEqual(meter.state(), MeterState(0, 0, 0))


class TestAge(unittest.TestCase):
    # Unit of 4 cycles and a 4-bit meter time, so H is 8 units and ticks come every 32 cycles

    widths = dict(time_shift=2, last_width=4)
    config = MeterConfig(cir=1, pir=2, cbs=1, pbs=1)

    def drained(self, sample_time):
        meter = MeterSequence(configured(self.config, **self.widths))
        self.assertEqual(meter.send(sample_time - 8, 64), GREEN)
        self.assertEqual(meter.state(), MeterState(0, 0, (sample_time >> 2) & 15))
        return meter

    def test_tick_period(self):
        print("test: ticks at reduced widths")
        model = FcmModel(**self.widths)
        self.assertEqual(model.tick_period, 32)
        self.assertEqual(model.ticks(31, 32), 1)
        self.assertEqual(model.ticks(32, 63), 0)
        self.assertEqual(model.ticks(32, 128), 3)
        self.assertEqual(model.meter_time(4 * 17 + 3), 1)

    def test_idle_below_half_range(self):
        print("test: idle below H, age 0")
        meter = self.drained(100)
        self.assertEqual(meter.model.age(5, 124), 0)
        self.assertEqual(meter.send(116, 5), GREEN)
        self.assertEqual(meter.state(), MeterState(1, 7, 15))

    def test_idle_half_range(self):
        print("test: idle H, age 1, exact elapsed time")
        meter = self.drained(100)
        self.assertEqual(meter.model.age(5, 132), 1)
        self.assertEqual(meter.send(124, 8), GREEN)
        self.assertEqual(meter.state(), MeterState(0, 8, 1))

    def test_idle_twice_half_range(self):
        print("test: idle 2H, age 2, full buckets")
        meter = self.drained(100)
        self.assertEqual(meter.model.age(5, 164), 2)
        self.assertEqual(meter.send(156, 64), GREEN)
        self.assertEqual(meter.state(), MeterState(0, 0, 9))

    def test_idle_three_half_ranges(self):
        print("test: idle 3H, age 3, full buckets")
        meter = self.drained(100)
        self.assertEqual(meter.model.age(5, 196), 3)
        self.assertEqual(meter.send(188, 64), GREEN)

    def test_late_clear(self):
        print("test: sample at H-1, tick in its S6 cycle, full buckets at 3H-1")
        meter = self.drained(4 * 7)
        self.assertEqual(meter.model.age(5, 4 * 7 + 4), 1)
        self.assertEqual(meter.state().last, 7)
        self.assertEqual(meter.model.age(5, 4 * 23), 2)
        self.assertEqual(meter.send(4 * 23 - 8, 64), GREEN)

    def test_ticks_at_2h_and_3h(self):
        print("test: sample at H+1 then at 3H+1 finds full buckets")
        meter = self.drained(4 * 9)
        self.assertEqual(meter.model.age(5, 4 * 25), 2)
        self.assertEqual(meter.send(4 * 25 - 8, 64), GREEN)

    def test_tick_in_sample_cycle(self):
        print("test: a tick in the S2 cycle counts for that sample")
        meter = self.drained(33)
        self.assertEqual(meter.model.age(5, 96), 2)
        self.assertEqual(meter.send(88, 64), GREEN)

    def test_tick_during_write(self):
        print("test: a tick between S2 and S6 is kept by the write")
        meter = self.drained(30)
        self.assertEqual(meter.model.age(5, 34), 1)
        self.assertEqual(meter.model.age(5, 64), 2)
        self.assertEqual(meter.send(56, 64), GREEN)

    def test_reset_and_configuration_age(self):
        print("test: reset and configuration writes set age 2")
        model = FcmModel(**self.widths)
        self.assertEqual(model.age(5, 6), 3)
        model.write_config(5, self.config.pack(), 10)
        self.assertEqual(model.age(5, 16), 2)
        self.assertEqual(model.age(5, 32), 3)


class TestConfigurationWrite(unittest.TestCase):
    def test_marked_and_unmarked_updates(self):
        print("test: configuration write marks updates in S2 to S6")
        old = MeterConfig(cir=0, pir=0, cbs=1, pbs=2)
        new = MeterConfig(cir=0, pir=0, cbs=2, pbs=4)
        meter = MeterSequence(configured(old))
        write_time = 2000

        self.assertEqual(meter.send(write_time - 22, 64), GREEN)
        self.assertEqual(meter.send(write_time - 9, 64), YELLOW)
        self.assertEqual(meter.send(write_time - 8, 1), RED)
        meter.model.write_config(5, new.pack(), write_time)
        self.assertEqual(meter.state(), MeterState(0, 0, 1))

        self.assertEqual(meter.send(write_time - 7, 100), GREEN)
        self.assertEqual(meter.state(), MeterState(28, 156, 1))
        self.assertEqual(meter.send(write_time - 6, 100), YELLOW)
        self.assertEqual(meter.send(write_time + 20, 100), RED)
        self.assertEqual(meter.state(), MeterState(28, 56, 1))

    def test_write_order_is_checked(self):
        print("test: configuration write out of request order")
        model = configured(MeterConfig())
        model.request(1000, request(13, 5, 1))
        with self.assertRaises(ValueError):
            model.write_config(5, 0, 1007)
        model.write_config(5, 0, 1008)
        with self.assertRaises(ValueError):
            model.request(1000, request(13, 5, 1))

    def test_forwarding_after_write(self):
        print("test: second unmarked update forwards from the first")
        model = FcmModel()
        model.write_config(5, MeterConfig(cbs=1, pbs=1).pack(), 500)
        meter = MeterSequence(model)
        self.assertEqual(meter.send(600, 64), GREEN)
        self.assertEqual(model.last_update.base, "full")
        self.assertEqual(meter.send(601, 64), RED)
        self.assertEqual(model.last_update.base, "forwarded")
        self.assertEqual(meter.send(606, 64), RED)
        self.assertEqual(model.last_update.base, "forwarded")
        self.assertEqual(meter.send(612, 64), RED)
        self.assertEqual(model.last_update.base, "stored")
        model.request(613, request(14, 5, 64))
        self.assertIsNone(model.last_update)


class TestRequests(unittest.TestCase):
    def test_misrouted_meter(self):
        print("test: misrouted meter")
        model = configured(MeterConfig(cbs=10, pbs=10))
        self.assertEqual(model.request(100, request(0x12, 5, 64, tag=0x155555)),
                         pack_result(RED, 0x155555))
        self.assertEqual(model.misrouted_count(), 1)
        self.assertEqual(model.read_state(5), 0)
        self.assertEqual(model.snapshot(0x12, 200), Record(64, 1, 200, 0x12, 0))
        self.assertEqual(model.request(101, request(0x15, 5, 64)), pack_result(GREEN, 0))
        self.assertEqual(model.misrouted_count(), 1)
        self.assertEqual(model.misrouted_count(101), 1)
        self.assertEqual(model.misrouted_count(100), 0)

    def test_meter_disabled(self):
        print("test: meter_en low returns the input color")
        model = configured(MeterConfig())
        for color, expected in ((GREEN, GREEN), (YELLOW, YELLOW), (RED, RED), (UNCOLORED, GREEN)):
            result = model.request(100 + color, request(0x12, 5, 9, color, meter_en=0, tag=color))
            self.assertEqual(result, pack_result(expected, color))
        self.assertEqual(model.misrouted_count(), 0)
        self.assertEqual(model.read_state(5), 0)
        self.assertEqual(model.snapshot(0x12, 200), Record(36, 4, 200, 0x12, 0))

    def test_counter_wrap(self):
        print("test: counters wrap at 2^64")
        model = FcmModel()
        model.preload_counts(7, MASK64 - 9, MASK64)
        model.request(100, request(7, 7, 15, meter_en=0))
        self.assertEqual(model.snapshot(7, 108), Record(5, 0, 108, 7, 0))
        self.assertEqual(model.snapshot(7, 107), Record(MASK64 - 9, MASK64, 107, 7, 0))

    def test_snapshot_rule(self):
        print("test: record holds requests accepted before T-7")
        model = FcmModel()
        for time, byte_count in ((100, 1), (101, 10), (105, 100)):
            model.request(time, request(0x40, 0, byte_count, meter_en=0))
        model.request(106, request(0x48, 0, 1000, meter_en=0))
        self.assertEqual(model.snapshot(0x40, 107).packets, 0)
        self.assertEqual(model.snapshot(0x40, 108, 3), Record(1, 1, 108, 0x40, 3))
        self.assertEqual(model.snapshot(0x40, 109), Record(11, 2, 109, 0x40, 0))
        self.assertEqual(model.snapshot(0x40, 113), Record(111, 3, 113, 0x40, 0))
        self.assertEqual(model.snapshot(0x48, 1 << 40).bytes, 1000)

    def test_requests_in_order(self):
        print("test: one request per cycle in order")
        model = FcmModel()
        model.request(10, request(1, 1, 1))
        with self.assertRaises(ValueError):
            model.request(10, request(1, 1, 1))
        self.assertEqual(model.result_time(10), 26)


class TestApb(unittest.TestCase):
    def test_registers(self):
        print("test: APB registers and errors")
        apb = ApbModel(FcmModel())
        self.assertEqual(apb.read(0x000), (0x46434D31, 0))
        self.assertEqual(apb.read(0x01C), (0, 1))
        self.assertEqual(apb.read(0x005), (0, 1))
        self.assertEqual(apb.write(0x000, 1), 1)
        self.assertEqual(apb.write(0x008, 1), 1)
        self.assertEqual(apb.write(0x004, 0xFFFFFFFF), 0)
        self.assertEqual(apb.read(0x004), (1, 0))
        self.assertEqual(apb.write(0x00C, 0xFFFFFFFF), 0)
        self.assertEqual(apb.read(0x00C), (0x7FF, 0))
        for code in (0, 6, 7):
            self.assertEqual(apb.write(0x018, code), 1)
        self.assertEqual(apb.read(0x008), (0, 0))

    def test_commands(self):
        print("test: APB commands")
        engine = FcmModel()
        apb = ApbModel(engine)
        config = MeterConfig(cir=5, pir=6, cbs=7, pbs=8, color_aware=1, reserved=1).pack()

        apb.write(0x00C, 0x2A)
        apb.write(0x010, config & 0xFFFFFFFF)
        apb.write(0x014, config >> 32)
        self.assertEqual(apb.write(0x018, 1), 0)
        self.assertEqual(apb.read(0x008), (1, 0))
        self.assertEqual(apb.write(0x00C, 3), 1)
        self.assertEqual(apb.write(0x018, 2), 1)
        self.assertEqual(apb.read(0x00C), (0x2A, 0))
        apb.finish(1000)
        self.assertEqual(engine.read_config(0x2A), config)

        apb.write(0x010, 0)
        apb.write(0x014, 0)
        apb.write(0x018, 0x102)
        apb.finish(1100)
        self.assertEqual((apb.read(0x014)[0], apb.read(0x010)[0]), (config >> 32, config & 0xFFFFFFFF))

        engine.request(1200, request(0x32, 0x2A, 64))
        apb.write(0x018, 3)
        apb.finish(1211)
        self.assertEqual(apb.read(0x010)[0], 0)
        apb.write(0x018, 3)
        apb.finish(1212)
        state = MeterState(tc=384, tp=448, last=1).pack()
        self.assertEqual(engine.read_state(0x2A), state)
        self.assertEqual((apb.read(0x010)[0], apb.read(0x014)[0]), (state & 0xFFFFFFFF, state >> 32))

        apb.write(0x018, 2)
        apb.finish(1300, retry=True)
        self.assertEqual(apb.read(0x008), (2, 0))
        self.assertEqual(apb.read(0x010)[0], state & 0xFFFFFFFF)

        engine.request(1301, request(0x31, 0x2A, 64))
        apb.write(0x018, 4)
        self.assertEqual(apb.read(0x008), (1, 0))
        apb.finish(1400)
        self.assertEqual((apb.read(0x010)[0], apb.read(0x014)[0]), (1, 0))

        apb.write(0x018, 5)
        apb.finish((7 << 32) + 9)
        self.assertEqual((apb.read(0x010)[0], apb.read(0x014)[0]), (9, 7))

    def test_reset_drops_command(self):
        print("test: APB reset drops a command")
        apb = ApbModel(FcmModel())
        apb.write(0x00C, 4)
        apb.write(0x018, 1)
        apb.reset()
        self.assertEqual(apb.read(0x008), (0, 0))
        self.assertEqual(apb.read(0x00C), (0, 0))
        with self.assertRaises(ValueError):
            apb.finish(100)


class TestTraceChecker(unittest.TestCase):
    def run_checker(self, trace_lines):
        config = MeterConfig(cir=100, pir=200, cbs=2, pbs=4)
        with tempfile.TemporaryDirectory() as folder:
            vectors = os.path.join(folder, "vectors.hex")
            trace = os.path.join(folder, "trace.txt")
            with open(vectors, "w") as output:
                output.write("// test\n01%014x%016x\n00%030x\n" % (5, config.pack(), 0))
            with open(trace, "w") as output:
                output.write("\n".join(trace_lines) + "\n")
            with contextlib.redirect_stdout(io.StringIO()):
                return check_trace.main([trace, "--vectors", vectors])

    def test_checker(self):
        print("test: trace checker passes and fails")
        lines = ["# bench start",
                 "RESULT 20000 %016x %06x" % (request(13, 5, 100, tag=1), pack_result(GREEN, 1)),
                 "RESULT 20001 %016x %06x" % (request(13, 5, 50, tag=2), pack_result(YELLOW, 2))]
        self.assertEqual(self.run_checker(lines), 0)
        wrong = "RESULT 20001 %016x %06x" % (request(13, 5, 50, tag=2), pack_result(RED, 2))
        self.assertEqual(self.run_checker(lines[:2] + [wrong]), 1)
        self.assertEqual(self.run_checker(lines[:1]), 1)
        self.assertEqual(self.run_checker([lines[2], lines[1]]), 1)


if __name__ == "__main__":
    unittest.main()
