// Meter pipeline unit test

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vfcm_meter_pipe.h"
#include "verilated.h"

namespace {

constexpr int TIME_SHIFT = 2;
constexpr int LAST_BITS = 8;
constexpr int64_t TICK_PERIOD = int64_t(1) << (TIME_SHIFT + LAST_BITS - 1);
constexpr int64_t HALF_RANGE_CYCLES = TICK_PERIOD;
constexpr uint32_t LAST_MASK = (1u << LAST_BITS) - 1;
constexpr int METERS = 256;
constexpr int GREEN = 0;
constexpr int YELLOW = 1;
constexpr int RED = 2;
constexpr int UNCOLORED = 3;

// Reference model, in engine time, following the specification's update rule
struct Config {
  uint32_t cir = 0;
  uint32_t pir = 0;
  uint32_t cbs = 0;
  uint32_t pbs = 0;
  bool color_aware = false;
  uint64_t word = 0;

  static Config unpack(uint64_t word) {
    Config config;
    config.cir = word & 0xffff;
    config.pir = (word >> 16) & 0xffff;
    config.cbs = (word >> 32) & 0x7fff;
    config.pbs = (word >> 47) & 0x7fff;
    config.color_aware = (word >> 62) & 1;
    config.word = word;
    return config;
  }
};

uint64_t pack_config(uint32_t cir, uint32_t pir, uint32_t cbs, uint32_t pbs, bool color_aware) {
  return uint64_t(cir) | (uint64_t(pir) << 16) | (uint64_t(cbs) << 32) | (uint64_t(pbs) << 47) |
         (uint64_t(color_aware) << 62);
}

struct Meter {
  Config config;
  uint64_t tc = 0;
  uint64_t tp = 0;
  uint32_t last = 0;
  int age = 2;
  int64_t age_reference = -1;
  int epoch = 0;
  bool accepted = false;
  int64_t last_accept = 0;
  int last_epoch = -1;
  std::vector<std::pair<int64_t, uint64_t>> config_history{{-1, 0}};
  std::vector<std::pair<int64_t, uint64_t>> state_history{{-1, 0}};
};

struct Outcome {
  int color;
  bool forwarded;
  bool full;
  bool reads;
  int meter = 0;
  int64_t accept = 0;
  bool marked = false;
  bool first_after_write = false;
};

class Model {
 public:
  Meter meters[METERS];

  static int64_t ticks(int64_t after, int64_t upto) {
    if (upto <= after) return 0;
    return floor_div(upto, TICK_PERIOD) - floor_div(after, TICK_PERIOD);
  }

  int age(int meter, int64_t time) const {
    const Meter& record = meters[meter];
    int64_t value = record.age + ticks(record.age_reference, time);
    return value > 3 ? 3 : int(value);
  }

  void write_config(int meter, uint64_t word, int64_t time) {
    Meter& record = meters[meter];
    record.config = Config::unpack(word);
    record.age = 2;
    record.age_reference = time;
    record.epoch++;
    record.config_history.push_back({time, word});
  }

  // Accepted at engine time a; epoch_before counts the writes applied by a+4
  Outcome update(int meter, int64_t accept, uint32_t bytes, int color, int epoch_before) {
    Meter& record = meters[meter];
    const Config& config = record.config;
    int64_t sample = accept + 6;
    uint32_t now = uint32_t(sample >> TIME_SHIFT) & LAST_MASK;

    bool in_flight = record.accepted && accept - record.last_accept <= 5;
    bool forwarded = in_flight && record.last_epoch == record.epoch;
    bool reads = !(in_flight && record.last_epoch == epoch_before);
    bool full = !forwarded && age(meter, sample) >= 2;

    uint64_t burst_c = 64ull * config.cbs;
    uint64_t burst_p = 64ull * config.pbs;
    uint64_t tc;
    uint64_t tp;
    if (full) {
      tc = burst_c;
      tp = burst_p;
    } else {
      uint64_t elapsed = (now - record.last) & LAST_MASK;
      tc = std::min(burst_c, record.tc + config.cir * elapsed);
      tp = std::min(burst_p, record.tp + config.pir * elapsed);
    }

    int effective = config.color_aware ? (color == UNCOLORED ? GREEN : color) : GREEN;
    int result;
    if (effective == RED || tp < bytes) {
      result = RED;
    } else if (effective == YELLOW || tc < bytes) {
      result = YELLOW;
      tp -= bytes;
    } else {
      result = GREEN;
      tc -= bytes;
      tp -= bytes;
    }

    record.tc = tc;
    record.tp = tp;
    record.last = now;
    record.age = 0;
    record.age_reference = sample;
    record.accepted = true;
    record.last_accept = accept;
    record.last_epoch = record.epoch;
    uint64_t word = tc | (tp << 21) | (uint64_t(now) << 42);
    record.state_history.push_back({accept + 10, word});
    return {result, forwarded, full, reads, meter, accept};
  }

  static uint64_t committed(const std::vector<std::pair<int64_t, uint64_t>>& history, int64_t time) {
    uint64_t value = 0;
    for (const auto& entry : history)
      if (entry.first <= time) value = entry.second;
    return value;
  }

 private:
  static int64_t floor_div(int64_t a, int64_t b) { return a >= 0 ? a / b : -((-a + b - 1) / b); }
};

// Stimulus plan, one entry per cycle after the post-reset clear
struct Step {
  bool update = false;
  int meter = 0;
  bool metered = true;
  uint32_t bytes = 0;
  int color = GREEN;
  bool command = false;
  int op = 0;
  int command_meter = 0;
  uint32_t data = 0;
  std::string note;
  int update_case = -1;
  int command_case = -1;
};

struct Expected {
  int64_t cycle;
  int color;
  int meter;
  std::string note;
  int case_id = -1;
};

struct PendingRead {
  int64_t issued;
  int op;
  int meter;
  int beats_seen = 0;
  int64_t slot = -1;
  std::string note;
  int case_id = -1;
};

// Directed case, with the checks that it owns
struct DirectedCase {
  std::string name;
  std::string trace;
  int64_t first_cycle = -1;
  int64_t last_cycle = -1;
  int checks = 0;
  int failures = 0;
};

// Path that the reference must take for one update of a directed case
struct Shape {
  int64_t cycle;
  int case_id;
  bool full;
  bool forwarded;
  bool marked;
};

class Bench {
 public:
  std::vector<Step> plan;
  std::vector<DirectedCase> cases;
  std::vector<Shape> shapes;
  int current_case = -1;
  int failures = 0;
  int checks = 0;

  void begin_case(const std::string& name, const std::string& trace) {
    cases.push_back({name, trace});
    current_case = int(cases.size()) - 1;
  }

  void end_case() { current_case = -1; }

  void expect_shape(int64_t cycle, bool full, bool forwarded, bool marked) {
    shapes.push_back({cycle, current_case, full, forwarded, marked});
  }

  void count_check(int case_id) {
    checks++;
    if (case_id >= 0) cases[case_id].checks++;
  }

  void fail(const std::string& message, int case_id = -1) {
    failures++;
    if (case_id >= 0) cases[case_id].failures++;
    std::string text = case_id >= 0 ? "[" + cases[case_id].name + "] " + message : message;
    if (failures <= 20) std::printf("  mismatch: %s\n", text.c_str());
  }

  void check_shapes();

  Step& at(int64_t cycle) {
    if (cycle >= int64_t(plan.size())) plan.resize(cycle + 1);
    return plan[cycle];
  }

  void update(int64_t cycle, int meter, uint32_t bytes, int color, const std::string& note = "") {
    Step& step = at(cycle);
    if (step.update) die("two updates planned in one cycle");
    step.update = true;
    step.meter = meter;
    step.metered = true;
    step.bytes = bytes;
    step.color = color;
    step.note = note;
    step.update_case = current_case;
    mark_case(cycle);
  }

  void unmetered(int64_t cycle, int meter, int color) {
    Step& step = at(cycle);
    if (step.update) die("two updates planned in one cycle");
    step.update = true;
    step.meter = meter;
    step.metered = false;
    step.bytes = 100;
    step.color = color;
  }

  void command(int64_t cycle, int op, int meter, uint32_t data, const std::string& note = "") {
    Step& step = at(cycle);
    if (step.command) die("two commands planned in one cycle");
    step.command = true;
    step.op = op;
    step.command_meter = meter;
    step.data = data;
    step.note = note;
    step.command_case = current_case;
    mark_case(cycle);
  }

  void mark_case(int64_t cycle) {
    if (current_case < 0) return;
    DirectedCase& record = cases[current_case];
    if (record.first_cycle < 0 || cycle < record.first_cycle) record.first_cycle = cycle;
    if (cycle > record.last_cycle) record.last_cycle = cycle;
  }

  void write_config(int64_t cycle, int meter, uint64_t word) {
    command(cycle, 0, meter, uint32_t(word));
    command(cycle + 1, 1, meter, uint32_t(word >> 32));
  }

  bool free_for_update(int64_t cycle) { return cycle >= int64_t(plan.size()) || !plan[cycle].update; }

  void run(VerilatedContext* context, int64_t time_at_start);

  int model_color(int64_t cycle) const;

  const std::vector<int>& result_colors() const { return colors_seen; }

  std::vector<std::pair<int64_t, Outcome>> outcomes;

 private:
  Model model;
  std::deque<Expected> expected;
  std::vector<PendingRead> reads;
  std::vector<uint8_t> bank_read[2];
  std::vector<int> colors_seen;

  [[noreturn]] static void die(const char* message) {
    std::printf("FAIL: %s\n", message);
    std::exit(1);
  }

  void check_response(int64_t cycle, bool valid, bool retry, uint32_t data, int64_t time_offset);

  // Mark the updates that are in S2 to S6 when a write applies
  bool awaiting_first[METERS] = {};

  void note_write(int meter, int64_t write_time) {
    for (auto& entry : outcomes) {
      Outcome& outcome = entry.second;
      if (outcome.meter == meter && outcome.accept >= write_time - 10 && outcome.accept <= write_time - 6)
        outcome.marked = true;
    }
    awaiting_first[meter] = true;
  }
};

void Bench::run(VerilatedContext* context, int64_t time_at_start) {
  auto dut = std::make_unique<Vfcm_meter_pipe>(context);

  int64_t cycle = -140;
  auto engine_time = [&](int64_t c) { return time_at_start + c; };

  auto clock = [&](int64_t c) {
    dut->time_now = uint32_t(engine_time(c));
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
  };

  // Reset, then clear every row as the slice does
  dut->scan_en = 0;
  dut->s0_valid = 0;
  dut->cmd_valid = 0;
  dut->clear_busy = 0;
  dut->rst_n = 0;
  for (; cycle < -132; cycle++) clock(cycle);
  dut->rst_n = 1;
  dut->clear_busy = 1;
  for (int row = 0; row < 128; row++, cycle++) {
    dut->clear_row = row;
    clock(cycle);
  }
  dut->clear_busy = 0;
  for (; cycle < 0; cycle++) clock(cycle);

  int64_t last_cycle = int64_t(plan.size()) + 80;
  bank_read[0].assign(last_cycle + 1, 0);
  bank_read[1].assign(last_cycle + 1, 0);
  int64_t next_report = 0;

  for (cycle = 0; cycle <= last_cycle; cycle++) {
    Step step = cycle < int64_t(plan.size()) ? plan[cycle] : Step{};
    int64_t now = engine_time(cycle);

    if (cycle >= next_report) {
      std::printf("  cycle %lld, %d checks so far\n", (long long)cycle, checks);
      next_report += 2000;
    }
    for (const DirectedCase& record : cases)
      if (record.first_cycle == cycle)
        std::printf("  case %s: cycles %lld to %lld\n", record.name.c_str(), (long long)record.first_cycle,
                    (long long)record.last_cycle);

    // The write carried by a code-1 beat in this cycle applies in the next one
    int epoch_before = step.update ? model.meters[step.meter].epoch : 0;
    if (step.command && step.op == 1) {
      const Step& low = plan[cycle - 1];
      if (!low.command || low.op != 0) die("write without its low word");
      uint64_t word = (uint64_t(step.data) << 32) | low.data;
      model.write_config(step.command_meter, word, now + 1);
      note_write(step.command_meter, now + 1);
    }
    if (step.command && step.op >= 2) {
      PendingRead read;
      read.issued = cycle;
      read.op = step.op;
      read.meter = step.command_meter;
      read.note = step.note;
      read.case_id = step.command_case;
      reads.push_back(read);
    }

    // Drive S0 and the command port
    dut->s0_valid = step.update;
    dut->s0_meter = step.meter;
    dut->s0_meter_en = step.metered;
    dut->s0_bytes = step.bytes;
    dut->s0_color = step.color;
    dut->cmd_valid = step.command;
    dut->cmd_op = step.op;
    dut->cmd_meter = step.command_meter;
    dut->cmd_data = step.data;

    if (step.update) {
      int color;
      if (step.metered) {
        Outcome outcome = model.update(step.meter, now - 4, step.bytes, step.color, epoch_before);
        color = outcome.color;
        if (awaiting_first[step.meter]) outcome.first_after_write = true;
        awaiting_first[step.meter] = false;
        outcomes.push_back({cycle, outcome});
        if (outcome.reads) bank_read[step.meter & 1][cycle] = 1;
      } else {
        color = step.color == UNCOLORED ? GREEN : step.color;
      }
      expected.push_back({cycle + 5, color, step.meter, step.note, step.update_case});
    }

    // Check the registered outputs of this cycle
    dut->time_now = uint32_t(now);
    dut->clk = 0;
    dut->eval();

    bool result_valid = dut->res_valid;
    if (result_valid) {
      if (expected.empty() || expected.front().cycle != cycle) {
        count_check(-1);
        fail("unexpected result in cycle " + std::to_string(cycle));
      } else {
        const Expected& want = expected.front();
        count_check(want.case_id);
        colors_seen.push_back(dut->res_color);
        if (dut->res_color != want.color)
          fail("cycle " + std::to_string(cycle) + " meter " + std::to_string(want.meter) + " color " +
               std::to_string(dut->res_color) + " expected " + std::to_string(want.color) +
               (want.note.empty() ? "" : " (" + want.note + ")"),
               want.case_id);
        expected.pop_front();
      }
    } else if (!expected.empty() && expected.front().cycle == cycle) {
      fail("missing result in cycle " + std::to_string(cycle), expected.front().case_id);
      expected.pop_front();
    }

    check_response(cycle, dut->rsp_valid, dut->rsp_retry, dut->rsp_data, time_at_start);

    dut->clk = 1;
    dut->eval();
  }

  if (!expected.empty()) fail("results still outstanding at the end");
  for (const PendingRead& read : reads)
    if (read.beats_seen == 0)
      fail("read issued in cycle " + std::to_string(read.issued) + " got no response", read.case_id);
}

// Make sure each directed update took the path that its case is about
void Bench::check_shapes() {
  for (const Shape& shape : shapes) {
    const Outcome* found = nullptr;
    for (const auto& entry : outcomes)
      if (entry.first == shape.cycle) found = &entry.second;
    count_check(shape.case_id);
    if (!found) {
      fail("no update in cycle " + std::to_string(shape.cycle), shape.case_id);
      continue;
    }
    if (found->full != shape.full || found->forwarded != shape.forwarded || found->marked != shape.marked) {
      char text[200];
      std::snprintf(text, sizeof text,
                    "update in cycle %lld took full %d forwarded %d marked %d, the case needs %d %d %d",
                    (long long)shape.cycle, found->full, found->forwarded, found->marked, shape.full,
                    shape.forwarded, shape.marked);
      fail(text, shape.case_id);
    }
  }
}

// A read issued in cycle p takes the first cycle s in p+1..p+64 in which no
// update reads its bank, and answers in s+2 and s+3, or retries in p+65.
void Bench::check_response(int64_t cycle, bool valid, bool retry, uint32_t data, int64_t time_offset) {
  PendingRead* read = nullptr;
  for (PendingRead& candidate : reads)
    if (candidate.beats_seen < 2 && candidate.issued < cycle && !(candidate.beats_seen == 1 && candidate.slot < 0))
      read = &candidate;

  if (!read) {
    if (valid) fail("response without a read in cycle " + std::to_string(cycle));
    return;
  }

  int bank = read->meter & 1;
  int64_t slot = -1;
  for (int64_t s = read->issued + 1; s <= read->issued + 64; s++) {
    if (!bank_read[bank][s]) {
      slot = s;
      break;
    }
  }

  int64_t first_beat = slot >= 0 ? slot + 2 : read->issued + 65;
  if (cycle < first_beat) {
    if (valid) fail("early response in cycle " + std::to_string(cycle) + " " + read->note, read->case_id);
    return;
  }

  count_check(read->case_id);
  if (!valid) {
    fail("no response beat in cycle " + std::to_string(cycle) + " " + read->note, read->case_id);
    read->beats_seen = 2;
    return;
  }

  if (slot < 0) {
    if (!retry || data != 0)
      fail("expected a retry in cycle " + std::to_string(cycle) + " " + read->note, read->case_id);
    read->beats_seen = 2;
    read->slot = -2;
    return;
  }

  const Meter& record = model.meters[read->meter];
  uint64_t word = read->op == 2 ? Model::committed(record.config_history, time_offset + slot)
                                : Model::committed(record.state_history, time_offset + slot);
  uint32_t want = read->beats_seen == 0 ? uint32_t(word) : uint32_t(word >> 32);
  if (retry || data != want) {
    char text[200];
    std::snprintf(text, sizeof text, "read beat %d in cycle %lld: 0x%08x retry %d, expected 0x%08x (%s)",
                  read->beats_seen, (long long)cycle, data, retry, want, read->note.c_str());
    fail(text, read->case_id);
  }
  read->slot = slot;
  read->beats_seen++;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  Bench bench;
  std::mt19937 random(2698);

  // Plan everything from cycle 0; the engine time starts two half ranges in
  const int64_t time_at_start = 2 * HALF_RANGE_CYCLES + 40;
  int64_t t = 0;

  auto time_of = [&](int64_t cycle) { return time_at_start + cycle; };

  // Configure meters: small buckets that drain fast, color-blind and color-aware
  std::printf("plan: configuration\n");
  const uint64_t slow = pack_config(1, 2, 1, 2, false);
  const uint64_t drain = pack_config(4, 8, 4, 8, false);
  const uint64_t aware = pack_config(6, 12, 5, 9, true);
  const uint64_t large = pack_config(40, 80, 60, 120, false);
  for (int meter = 0; meter < 16; meter++) {
    uint64_t word = meter % 3 == 0 ? drain : meter % 3 == 1 ? aware : slow;
    bench.write_config(t, meter, word);
    t += 2;
  }
  bench.write_config(t, 40, large);
  t += 2;
  bench.command(t + 2, 2, 1, 0, "configuration of meter 1");
  bench.command(t + 8, 2, 40, 0, "configuration of meter 40");
  t += 16;

  // Directed cases from the pipeline models
  // Cycles are those of S0, in which the S1 compare and the macro reads take
  // place. A configuration write is planned by the cycle W in which it is
  // applied, so its two beats are in W-2 and W-1. Every case runs on meters of
  // its own, with rates of zero so that elapsed time never matters: a meter
  // drained by one update stays drained, and only a full start refills it.
  std::printf("plan: directed cases from the pipeline models\n");
  const uint64_t narrow = pack_config(0, 0, 1, 1, false);
  const uint64_t wide = pack_config(0, 0, 4, 4, false);
  const uint64_t middle = pack_config(0, 0, 2, 2, false);
  const uint64_t closed = pack_config(0, 0, 0, 0, false);

  auto apply_config = [&](int64_t applied, int meter, uint64_t word) { bench.write_config(applied - 2, meter, word); };
  auto read_state = [&](int64_t cycle, int meter) { bench.command(cycle, 3, meter, 0, "state read after the case"); };

  // Two writes two cycles apart, younger update forwarding at distance 1 or 2
  // (marks compared again in S4 and S5). The first write marks the older
  // update and leaves the younger one in S1, where it drops its forward and
  // takes the new configuration. The second write marks the younger one too.
  // It must still start full, not take the older update's drained state.
  for (int distance = 1; distance <= 2; distance++) {
    int meter = 48 + 2 * (distance - 1);
    bench.begin_case("two writes, distance " + std::to_string(distance), "marks compared again in S4 and S5");
    apply_config(t, meter, narrow);
    int64_t c = t + 8;
    bench.update(c, meter, 60, GREEN, "older update, drains the meter");
    bench.update(c + distance, meter, 60, GREEN, "younger update, starts full");
    apply_config(c + distance + 1, meter, wide);
    apply_config(c + distance + 3, meter, middle);
    bench.expect_shape(c, true, false, true);
    bench.expect_shape(c + distance, true, false, true);
    read_state(c + 20, meter);
    bench.end_case();
    t = c + 40;
  }

  // Update in S1 during the write, older update in S3 (S1 compare ignores a
  // write in the same cycle). The younger update chose to forward from the
  // older one in S0, before the write. The write marks the older update, so the
  // younger one must drop that forward and start full under the new word.
  {
    const int meter = 52;
    bench.begin_case("update in S1 during a write", "S1 compare ignores a write in the same cycle");
    apply_config(t, meter, narrow);
    int64_t c = t + 8;
    bench.update(c, meter, 60, GREEN, "older update, marked in S3");
    bench.update(c + 2, meter, 60, GREEN, "update in S1 during the write");
    apply_config(c + 3, meter, wide);
    bench.expect_shape(c, true, false, true);
    bench.expect_shape(c + 2, true, false, false);
    read_state(c + 20, meter);
    bench.end_case();
    t = c + 40;
  }

  // Update in S0 during the write, older update in S2 (S1 compare ignores a
  // write in the same cycle). The compare must see the mark that the write
  // puts on the older update in this very cycle.
  {
    const int meter = 54;
    bench.begin_case("update in S0 during a write", "S1 compare ignores a write in the same cycle");
    apply_config(t, meter, narrow);
    int64_t c = t + 8;
    bench.update(c, meter, 60, GREEN, "older update, marked in S2");
    bench.update(c + 2, meter, 60, GREEN, "update in S0 during the write");
    apply_config(c + 2, meter, wide);
    bench.expect_shape(c, true, false, true);
    bench.expect_shape(c + 2, true, false, false);
    read_state(c + 20, meter);
    bench.end_case();
    t = c + 40;
  }

  // Update one cycle after the write, marked update in S3 ahead of it (marked
  // update forwards to an unmarked one)
  {
    const int meter = 56;
    bench.begin_case("marked update ahead", "marked update forwards to an unmarked one");
    apply_config(t, meter, narrow);
    int64_t c = t + 8;
    bench.update(c, meter, 60, GREEN, "older update, marked in S2");
    apply_config(c + 2, meter, wide);
    bench.update(c + 3, meter, 60, GREEN, "unmarked update behind a marked one");
    bench.expect_shape(c, true, false, true);
    bench.expect_shape(c + 3, true, false, false);
    read_state(c + 20, meter);
    bench.end_case();
    t = c + 40;
  }

  // Update in S5 during the write, younger update in S0 at distance 5 (S5
  // update not marked by a write). The younger update must not forward, and
  // the mark must reach S6 so that the older write-back leaves the age at 2.
  {
    const int meter = 58;
    bench.begin_case("update in S5 during a write", "S5 update not marked by a write");
    apply_config(t, meter, narrow);
    int64_t c = t + 8;
    bench.update(c, meter, 60, GREEN, "older update, marked in S5");
    apply_config(c + 5, meter, wide);
    bench.update(c + 5, meter, 60, GREEN, "younger update at distance 5");
    bench.expect_shape(c, true, false, true);
    bench.expect_shape(c + 5, true, false, false);
    read_state(c + 20, meter);
    bench.end_case();
    t = c + 40;
  }

  // Marked update writes back before the next update samples the age (marked
  // update clears the age). At distance 5 the next update reads the row before
  // the write-back, at distance 7 after it. Either way it must start full.
  for (int distance = 5; distance <= 7; distance += 2) {
    int meter = 60 + (distance - 5);
    bench.begin_case("marked write-back, distance " + std::to_string(distance), "marked update clears the age");
    apply_config(t, meter, narrow);
    int64_t c = t + 8;
    bench.update(c, meter, 60, GREEN, "older update, marked in S2");
    apply_config(c + 2, meter, wide);
    bench.update(c + distance, meter, 60, GREEN, "first update after the marked write-back");
    bench.expect_shape(c, true, false, true);
    bench.expect_shape(c + distance, true, false, false);
    read_state(c + 20, meter);
    bench.end_case();
    t = c + 40;
  }

  // State read in the cycle of an S6 write-back of its row (no state bypass
  // for an APB read). The read is issued in c+5 and takes its slot in c+6,
  // when the update from c writes the row.
  {
    const int meter = 44;
    bench.begin_case("state read against write-back", "no state bypass for an APB read");
    apply_config(t, meter, narrow);
    int64_t c = t + 8;
    bench.update(c, meter, 60, GREEN, "update written back in the read slot");
    bench.command(c + 5, 3, meter, 0, "state read against write-back");
    bench.expect_shape(c, true, false, false);
    bench.end_case();
    t = c + 30;
  }

  // Configuration bypass into S1 (no configuration bypass into S1). An update
  // in S1 during the write read the old word a cycle earlier and must take the
  // write data instead. An update in S0 during the write reads the row that is
  // being written and must get the new word from the wrapper.
  for (int offset = 1; offset >= 0; offset--) {
    int meter = 64 + 2 * (1 - offset);
    bench.begin_case(offset ? "update in S1 during a write, new word" : "update in S0 during a write, new word",
                     "no configuration bypass into S1");
    apply_config(t, meter, closed);
    int64_t c = t + 8;
    apply_config(c + offset, meter, wide);
    bench.update(c, meter, 60, GREEN, "update under the new word");
    bench.expect_shape(c, true, false, false);
    read_state(c + 20, meter);
    bench.end_case();
    t = c + 40;
  }

  // Forwarding at every distance from 1 to 6 on one meter
  std::printf("plan: forwarding distances 1 to 6\n");
  for (int distance = 1; distance <= 6; distance++) {
    for (int round = 0; round < 8; round++) {
      int64_t cycle = t + round * distance;
      bench.update(cycle, 0, 24 + 8 * round, round % 4, "distance " + std::to_string(distance));
      for (int fill = 1; fill < distance; fill++) {
        if (fill % 2) bench.update(cycle + fill, 2 + 2 * fill, 30, GREEN);
        else bench.unmetered(cycle + fill, 3, fill % 4);
      }
    }
    t += 8 * distance + 30;
  }

  // Mixed distances on a color-aware meter
  for (int round = 0; round < 40; round++) {
    int gap = 1 + (random() % 6);
    bench.update(t, 1, 40 + random() % 120, random() % 4, "mixed distances");
    t += gap;
  }
  t += 20;

  // Idle for H, 2H and 3H on a slow meter after draining it
  std::printf("plan: idle times of H, 2H and 3H\n");
  for (int multiple = 1; multiple <= 3; multiple++) {
    bench.update(t, 2, 64, GREEN, "drain before idle");
    bench.update(t + 1, 2, 64, GREEN, "drain before idle");
    int64_t sample = t + 1 + multiple * HALF_RANGE_CYCLES;
    bench.update(sample, 2, 64, GREEN, "after idle of " + std::to_string(multiple) + "H");
    t = sample + 20;
  }

  // Rates whose product wraps the low bits of the refill to zero
  std::printf("plan: refill products beyond the level width\n");
  bench.write_config(t, 11, pack_config(0x8000, 0x8000, 2, 4, false));
  t += 4;
  for (int round = 0; round < 3; round++) {
    bench.update(t, 11, 128, GREEN, "drain before a large refill");
    bench.update(t + 1, 11, 128, GREEN, "drain before a large refill");
    bench.update(t + 1 + 128 * (1 << TIME_SHIFT), 11, 128, GREEN, "refill of 2^22 bytes");
    t += 2 + 128 * (1 << TIME_SHIFT) + 20;
  }

  // A tick while the update is in flight must count, so the next update two
  // half ranges later finds full buckets. At offset 0 both updates sample on a
  // tick, and only the tick of the second sampling cycle makes the age 2.
  std::printf("plan: tick during write-back, then 2H idle\n");
  for (int offset = 0; offset <= 5; offset++) {
    int64_t next_tick = ((time_of(t) + TICK_PERIOD - 1) / TICK_PERIOD + 1) * TICK_PERIOD;
    int64_t sample_time = next_tick - offset;
    int64_t cycle = sample_time - 2 - time_at_start;
    bench.update(cycle - 10, 5, 64, GREEN, "drain");
    bench.update(cycle, 5, 64, GREEN, "sample before tick");
    bench.update(cycle + 2 * HALF_RANGE_CYCLES, 5, 64, GREEN, "late tick " + std::to_string(offset));
    t = cycle + 2 * HALF_RANGE_CYCLES + 20;
  }

  // Configuration writes landing with updates in flight at every phase
  std::printf("plan: configuration writes against updates in flight\n");
  for (int spacing = 1; spacing <= 3; spacing++) {
    for (int phase = 0; phase < 12; phase++) {
      int meter = 6 + 2 * (phase % 2);
      uint64_t before = pack_config(2, 4, 2, 4, false);
      uint64_t after = pack_config(3, 6, 30, 60, false);
      bench.write_config(t, meter, before);
      t += 6;
      for (int i = 0; i < 14; i++)
        bench.update(t + spacing * i, meter, 100, GREEN, "write phase " + std::to_string(phase));
      bench.write_config(t + phase + 2, meter, after);
      t += spacing * 14 + 12;
    }
  }

  // State reads against write-back of the same row, and configuration reads
  std::printf("plan: reads against write-back\n");
  for (int offset = 3; offset <= 7; offset++) {
    bench.update(t, 9, 40, GREEN, "before read");
    bench.update(t + 1, 9, 40, GREEN, "before read");
    bench.command(t + offset, 3, 9, 0, "state read " + std::to_string(offset) + " after an update");
    t += 12;
  }
  bench.command(t, 2, 9, 0, "configuration read");
  t += 10;

  // Read retry under a flood of one bank, then a flood of one meter
  std::printf("plan: read retry under a one-bank flood\n");
  int64_t flood_start = t;
  for (int i = 0; i < 150; i++) bench.update(t + i, 2 * (i % 8), 20, GREEN, "bank flood");
  bench.command(flood_start + 4, 3, 4, 0, "state read under bank flood");
  bench.command(flood_start + 80, 2, 5, 0, "read of the other bank");
  t += 160;
  for (int i = 0; i < 100; i++) bench.update(t + i, 12, 20, GREEN, "meter flood");
  bench.command(t + 20, 3, 14, 0, "read beside a one-meter flood");
  bench.command(t + 40, 3, 12, 0, "read of the flooded meter");
  t += 110;

  // Random traffic with configuration writes and reads
  std::printf("plan: random traffic\n");
  int64_t random_end = t + 6000;
  int64_t next_command = t + 50;
  while (t < random_end) {
    if (random() % 8 != 0) {
      int meter = random() % 6 + (random() % 2 ? 16 : 0);
      if (random() % 10 == 0) bench.unmetered(t, meter, random() % 4);
      else bench.update(t, meter, 16 + random() % 200, random() % 4, "random");
    }
    if (t >= next_command) {
      int choice = random() % 3;
      int meter = random() % 6 + (random() % 2 ? 16 : 0);
      if (choice == 0) {
        uint64_t word = pack_config(random() % 16, random() % 32, 1 + random() % 8, 2 + random() % 16, random() % 2);
        bench.write_config(t, meter, word);
        next_command = t + 4 + random() % 20;
      } else {
        bench.command(t, choice == 1 ? 2 : 3, meter, 0, "random read");
        next_command = t + 70;
      }
    }
    t++;
  }

  std::printf("run: %zu planned cycles\n", bench.plan.size());
  bench.run(context.get(), time_at_start);
  bench.check_shapes();

  // Report the directed cases
  for (const DirectedCase& record : bench.cases)
    std::printf("case %s (%s): %d checks, %s\n", record.name.c_str(), record.trace.c_str(), record.checks,
                record.failures ? "FAILED" : "passed");

  // Make sure the directed cases exercised what they were meant to
  int forwarded = 0;
  int full = 0;
  int marked_forwards = 0;
  int first_after_write = 0;
  for (const auto& entry : bench.outcomes) {
    const Outcome& outcome = entry.second;
    forwarded += outcome.forwarded;
    full += outcome.full;
    marked_forwards += outcome.marked && outcome.forwarded;
    if (outcome.first_after_write) {
      first_after_write++;
      if (!outcome.full) {
        std::printf("  mismatch: the first update after a write in cycle %lld did not start full\n",
                    (long long)entry.first);
        bench.failures++;
      }
    }
  }
  std::printf("results: %d checks, %d forwarded updates, %d full starts, %d forwards between marked updates, "
              "%d first updates after a write\n",
              bench.checks, forwarded, full, marked_forwards, first_after_write);
  if (forwarded < 100 || full < 20 || marked_forwards < 20 || first_after_write < 30) {
    std::printf("  mismatch: the plan did not exercise forwarding, marks and full starts\n");
    bench.failures++;
  }

  if (bench.failures) {
    std::printf("FAIL (%d mismatches)\n", bench.failures);
    return 1;
  }
  std::printf("PASS\n");
  return 0;
}
