// Register map of the engine for tb_firmware: answers the firmware from a recorded trace and logs its decisions
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "svdpi.h"

namespace {

// register addresses (interface version 0x02)
enum : uint32_t {
  ID = 0x000, CONTROL = 0x008, DAC_ALIGNED = 0x00C, RESET = 0x010, STATUS = 0x014, ALARM = 0x018,
  ALARM_MASK = 0x01C, FW_CONFIG = 0x02C, BB_RELEASE = 0x100, OBS_RELEASE = 0x104, BB_ARRIVAL = 0x108, OBS_ARRIVAL = 0x10C,
  BANK = 0x300, SWAP = 0x304, ACCEPTED = 0x308, GENERATOR = 0x32C,
  SOLVER_CONTROL = 0x330, SOLVER_STATUS = 0x334, SOLVER_CYCLES = 0x338,
  CAPTURE_CONTROL = 0x400, CAPTURE_FLOOR = 0x404, CAPTURE_DEADLINE = 0x408, CAPTURE_STATUS = 0x40C,
  METER_CONTROL = 0x410, METER_STATUS = 0x414, METER_DEADLINE = 0x418,
  COV_CONTROL = 0x500, COV_STATUS = 0x504, COV_CYCLES = 0x508,
  SPI_CONTROL = 0x600, SPI_DATA = 0x604, CONVERTER = 0x608,
  ALIGN = 0x700, FW_WINDOW = 0xA00, FW_GLOBAL = 0xA80, METER_RESULTS = 0x160000, RESULTS = 0x200000,
};

const uint32_t ID_VALUE = 0x44504403u;
const int RESULT_COUNT = 960;
const int EVENT_FIRST = 16, EVENT_WORDS = 16;
const char *MODES[] = {"full", "power", "correlation", "refused"};
const int SKIP_CYCLES = 2000;
const int METER_BINS = 16;
const uint32_t METER_DEADLINE_RESET = 1105920;

struct Entry {
  bool valid = false;
  std::string mode = "-";
  int64_t powers[5] = {0, 0, 0, 0, 0};
  std::vector<int64_t> correlation;
  bool has_correlation = false;
};

struct Capture {
  int antenna = 0, half = 0, bank = 0, slot = 0;
  uint32_t setting[3] = {0, 0, 0};
  int reads = 0;
  bool resolved = false, killed = false, valid = false, extra = false;
  Entry entry;
  std::string modes;
};

// One meter run of the trace: sums per physical bank and bin, or a run that reached its deadline
struct MeterEntry {
  bool valid = false;
  int64_t se[2][METER_BINS] = {};
  uint32_t count[2][METER_BINS] = {};
};

struct Meter {
  int antenna = 0, bank = 0, accepted = 0, slot = 0;
  int reads = 0;
  bool resolved = false, killed = false, extra = false;
};

// A receive link that trains without a reference, as after power-up or a sample-domain reset. A training ends
// every TRAINING_READS STATUS reads, and its arrival is the next phase of the list, the last one repeating. It is
// released and becomes the reference only if its arrival lies exactly one sample period ahead of the release
// phase, and otherwise raises the margin alarm and retrains.
const int TRAINING_READS = 4;

struct Link {
  const char *name;
  uint32_t margin_alarm, release_register;
  bool aligned = true, trained = false;
  std::vector<int> phases;
  int trainings = 0, reads = 0;
  uint32_t arrival = 0;
};

struct Training {
  int slot;
  bool observation;
  std::vector<int> phases;
};

struct Trigger {
  int slot;
  std::string op;
  int ordinal;
};

struct Poke {
  int slot, antenna;
  std::string field;
  int32_t value;
};

struct Model {
  FILE *log = nullptr;
  int slots = 0;
  int slot = -1;
  bool finished = false;

  std::deque<Entry> entries[2];
  std::deque<int> flags[2];
  std::deque<MeterEntry> meter_entries[2];
  std::vector<Trigger> triggers;
  std::map<int, bool> link_changes;
  Link links[2] = {{"bb", 1u << 1, BB_RELEASE}, {"obs", 1u << 10, OBS_RELEASE}};
  std::vector<Training> trainings;
  uint32_t alarm = 0;
  std::vector<Poke> pokes;
  std::deque<std::pair<int, int32_t>> poke_queue;
  std::map<std::string, int> layout;
  uint32_t floor_expected = 0, deadline_expected = 0, meter_deadline_expected = 0;
  uint32_t config = 0;
  int config_reads = 0;

  std::map<uint32_t, uint32_t> regs;
  uint32_t fw_window[64] = {};
  bool obs_aligned = true;
  bool in_reset = false;
  std::map<std::string, int> counts;

  std::vector<Capture> captures;
  int capture_running = -1;
  int halves[2] = {-1, -1};
  uint32_t capture_status = 0;
  uint32_t cov_status = 0;
  int array_reads = 0;
  uint32_t solver_status = 0;
  uint32_t generator_status = 0;
  std::vector<Meter> meters;
  int meter_running = -1;
  uint32_t meter_status = 0;
  MeterEntry meter_result;
  bool meter_result_valid = false;
  std::map<uint32_t, int64_t> result_re, result_im;

  void note(const char *format, ...) {
    va_list args;
    va_start(args, format);
    vfprintf(log, format, args);
    va_end(args);
    fputc('\n', log);
  }

  void anomaly(const std::string &text) { note("anomaly slot %d: %s", slot, text.c_str()); }

  // A reset lands on the ordinal-th operation of this kind in the slot.
  bool trigger(const std::string &op) {
    int ordinal = ++counts[op];
    for (const Trigger &t : triggers)
      if (t.slot == slot && t.op == op && t.ordinal == ordinal) {
        in_reset = true;
        kill_capture();
        kill_meter(0);
        return true;
      }
    return false;
  }

  // An adaptation-domain reset or an abort ends a running meter (failed, end cause 2).
  void kill_meter(uint32_t status) {
    if (meter_running < 0) return;
    Meter &m = meters[meter_running];
    if (!m.resolved) {
      m.killed = true;
      m.resolved = true;
    }
    meter_running = -1;
    meter_status = status;
  }

  void kill_capture() {
    if (capture_running < 0) return;
    Capture &c = captures[capture_running];
    if (!c.resolved) {
      c.killed = true;
      c.resolved = true;
    }
    capture_running = -1;
  }

  // A capture that waits for samples cannot finish once the link is gone, so it fails at its deadline.
  void starve_capture() {
    if (capture_running < 0 || captures[capture_running].resolved) return;
    Capture &c = captures[capture_running];
    c.resolved = true;
    c.killed = true;
    capture_status = 1u << 3;
    capture_running = -1;
  }

  void start_training(const Training &t) {
    Link &link = links[t.observation];
    if (t.observation) starve_capture();
    link.aligned = false;
    link.trained = true;
    link.phases = t.phases;
    link.trainings = 0;
    link.reads = 0;
    note("training %s lost its reference in slot %d", link.name, slot);
  }

  void train(Link &link) {
    if (link.aligned || ++link.reads < TRAINING_READS) return;
    link.reads = 0;
    int index = link.trainings < int(link.phases.size()) ? link.trainings : int(link.phases.size()) - 1;
    int phase = link.phases[index];
    uint32_t release = regs[link.release_register] & 3u;
    link.trainings++;
    link.arrival = uint32_t(phase) | (uint32_t(3 + 3 * phase) << 2);
    if (uint32_t((phase + 1) % 3) == (release == 3u ? 2u : release)) {
      link.aligned = true;
      note("training %s released at training %d, arrival %d, release %u", link.name, link.trainings, phase,
           release);
    } else {
      alarm |= link.margin_alarm;
      note("training %s margin alarm at training %d, arrival %d, release %u", link.name, link.trainings, phase,
           release);
    }
  }

  uint32_t status() {
    for (Link &link : links) train(link);
    uint32_t value = 1u | (2u << 7) | (3u << 9) | (1u << 17);
    if (links[0].aligned) value |= 1u << 14;
    if (obs_aligned && links[1].aligned) value |= 1u << 15;
    if (!links[1].aligned) value |= 1u << 16;
    if (in_reset) value |= 1u << 5;
    // the DAC link trains while CONTROL.dac_train is set
    if (regs[CONTROL] & (1u << 4)) value |= 1u << 13;
    return value;
  }

  // capture

  void start_capture(uint32_t control) {
    int half = (control >> 2) & 1;
    if (meter_running >= 0) anomaly("capture start while the meter runs");
    if (capture_running >= 0) {
      anomaly("capture start while a capture runs");
      capture_status = 1u << 6;
      return;
    }
    Capture c;
    c.antenna = (regs[CONTROL] >> 3) & 1;
    c.half = half;
    c.bank = (regs[BANK] >> c.antenna) & 1;
    c.slot = slot;
    for (int w = 0; w < 3; w++) c.setting[w] = regs[ALIGN + 0x10 * c.antenna + 4 * w];
    if (((control >> 3) & 1) != half) anomaly("capture read half differs from the write half");
    captures.push_back(c);
    capture_status = 0;
    if (trigger("capture")) {
      captures.back().killed = true;
      captures.back().resolved = true;
      return;
    }
    capture_running = int(captures.size()) - 1;
    halves[half] = -1;
  }

  // The first read after a start answers busy, the next one resolves the capture from the antenna's trace.
  uint32_t read_capture_status() {
    if (capture_running < 0) return capture_status;
    Capture &c = captures[capture_running];
    if (++c.reads == 1) return 1u | (uint32_t(c.half) << 1);
    // a reset that lands on a capture taken ahead, before the firmware learns of its end
    if (trigger("capture-end")) {
      capture_status = 0;
      return capture_status;
    }
    resolve(c);
    capture_running = -1;
    return capture_status;
  }

  void resolve(Capture &c) {
    c.resolved = true;
    std::deque<Entry> &queue = entries[c.antenna];
    if (queue.empty()) {
      c.extra = true;
      c.valid = false;
    } else {
      c.entry = queue.front();
      queue.pop_front();
      c.valid = c.entry.valid;
    }
    capture_status = c.valid ? 1u << 2 : 1u << 3;
    if (c.valid) halves[c.half] = int(&c - &captures[0]);
  }

  // interleaved meter

  void start_meter(uint32_t control) {
    int antenna = (control >> 1) & 1;
    if (meter_running >= 0 || capture_running >= 0) {
      anomaly(meter_running >= 0 ? "meter start while the meter runs" : "meter start while a capture runs");
      meter_status |= 1u << 3;
      return;
    }
    if (((regs[CONTROL] >> 3) & 1) != uint32_t(antenna)) anomaly("meter start with the other antenna's observation");
    if (regs[CAPTURE_FLOOR] != floor_expected) anomaly("meter start with a window floor other than the model's");
    if (regs[METER_DEADLINE] != meter_deadline_expected) anomaly("meter deadline differs from the model's");
    Meter m;
    m.antenna = antenna;
    m.bank = (regs[BANK] >> antenna) & 1;
    m.accepted = (regs[ACCEPTED] >> antenna) & 1;
    m.slot = slot;
    meters.push_back(m);
    meter_status = 0;
    meter_result_valid = false;
    if (trigger("meter")) {
      meters.back().killed = true;
      meters.back().resolved = true;
      return;
    }
    meter_running = int(meters.size()) - 1;
  }

  // Like a capture: busy at the first status read after the start, resolved from the trace at the next one.
  uint32_t read_meter_status() {
    if (meter_running < 0) return meter_status;
    Meter &m = meters[meter_running];
    if (++m.reads == 1) return 1u | (1u << 6);
    m.resolved = true;
    meter_running = -1;
    std::deque<MeterEntry> &queue = meter_entries[m.antenna];
    if (queue.empty()) {
      m.extra = true;
      meter_status = (1u << 2) | (1u << 4);
      return meter_status;
    }
    meter_result = queue.front();
    queue.pop_front();
    meter_result_valid = meter_result.valid;
    meter_status = meter_result.valid ? 1u << 1 : (1u << 2) | (1u << 4);
    trigger("meter-end");
    return meter_status;
  }

  uint32_t read_meter_result(uint32_t address) {
    uint32_t offset = address - METER_RESULTS;
    uint32_t bank = offset >> 8, bin = (offset >> 4) & 0xF, word = (offset >> 2) & 3;
    if (meter_running >= 0) {
      anomaly("meter result read while the meter runs");
      return 0;
    }
    if (!meter_result_valid) {
      anomaly("meter result read without a completed meter run");
      return 0;
    }
    int64_t se = meter_result.se[bank][bin];
    switch (word) {
    case 0: return uint32_t(uint64_t(se));
    case 1: return uint32_t(uint64_t(se) >> 32) & 0xFFFFFFu;
    case 2: return meter_result.count[bank][bin];
    default: return 0;
    }
  }

  // covariance array

  void start_array(uint32_t control) {
    int half = (control >> 1) & 1, antenna = (control >> 2) & 1, mode = (control >> 4) & 3;
    if (mode == 3) {
      cov_status = 1u << 3;
      anomaly("array start in mode 3");
      return;
    }
    if (trigger("array")) {
      cov_status = 0;
      return;
    }
    cov_status = 1u << 2;
    array_reads = 0;
    int index = halves[half];
    if (index < 0) {
      anomaly("array run on a half without a valid capture");
      return;
    }
    Capture &c = captures[index];
    if (c.antenna != antenna) anomaly("array run with the other antenna's layout");
    if (!c.modes.empty()) c.modes += "+";
    c.modes += MODES[mode];
    const Entry &e = c.entry;
    if (mode == 2) {
      if (!e.has_correlation) return;
      for (int l = 0; l < 64; l++) {
        result_re[5 * l] = e.correlation[2 * l];
        result_im[5 * l] = e.correlation[2 * l + 1];
      }
      result_re[320] = e.correlation[128];
      result_im[320] = 0;
      return;
    }
    for (int lane = 0; lane < 5; lane++)
      for (int row = 0; row < 4; row++) {
        result_re[940 + 5 * row + lane] = 0;
        result_im[940 + 5 * row + lane] = 0;
      }
    result_re[940] = e.powers[0];
    result_re[945] = e.powers[1];
    result_re[950] = e.powers[2];
    result_re[955] = e.powers[3];
    result_im[955] = e.powers[4];
  }

  // The array is done from its start on. A reset can land on its second status read, the first one after the
  // start's own refusal check, while the firmware waits for it.
  uint32_t read_cov_status() {
    if (cov_status == 1u << 2 && ++array_reads == 2 && trigger("array-end")) cov_status = 0;
    return cov_status;
  }

  uint32_t read_result(uint32_t address) {
    uint32_t index = (address - RESULTS) / 32, word = (address % 32) / 4;
    if (index >= RESULT_COUNT || word > 5) {
      anomaly("result read beyond the listed words");
      return 0;
    }
    std::map<uint32_t, int64_t> &part = word < 3 ? result_re : result_im;
    auto found = part.find(index);
    if (found == part.end()) {
      anomaly("result read of an index that no run wrote");
      return 0;
    }
    int64_t v = found->second;
    switch (word % 3) {
    case 0: return uint32_t(uint64_t(v));
    case 1: return uint32_t(uint64_t(v) >> 32);
    default: return v < 0 ? 0xFFFFFFFFu : 0u;
    }
  }

  // slot boundary, seen as the firmware's write of the slot counter

  void slot_end(uint32_t value) {
    int next = int(value);
    if (next != slot + 1) anomaly("slot counter jumped");
    if (slot >= 0) {
      int antenna = slot & 1;
      const uint32_t *w = &fw_window[16 * antenna];
      note("state %d %d bank %u accepted %u slots %u accepts %u rollbacks %u flags %u last %u lambda %d shift %u "
           "se %u %u sx %u %u bits %u invalid %u estimates %u",
           slot, antenna, regs[BANK], regs[ACCEPTED], w[0], w[1], w[2], w[3], w[4], int32_t(w[5]), w[6], w[7],
           w[8], w[9], w[10], w[11], w[12], w[15]);
    }
    slot = next;
    counts.clear();
    in_reset = false;
    for (const Training &t : trainings)
      if (t.slot == slot) start_training(t);
    auto change = link_changes.find(slot);
    if (change != link_changes.end()) {
      obs_aligned = change->second;
      if (!obs_aligned) starve_capture();
    }
    for (const Poke &p : pokes)
      if (p.slot == slot) {
        auto field = layout.find(p.field);
        if (field == layout.end()) {
          anomaly("poke of an unknown field " + p.field);
          continue;
        }
        uint32_t address = layout["fw"] + layout["antenna"] + p.antenna * layout["antenna_size"] + field->second;
        poke_queue.push_back({int((address - 0x10000u) / 4), p.value});
      }
    if (slot >= slots) finished = true;
  }

  // bus

  uint32_t read(uint32_t address) {
    if (address >= RESULTS && address < RESULTS + 32 * RESULT_COUNT) return read_result(address);
    if (address >= METER_RESULTS && address < METER_RESULTS + 0x200) return read_meter_result(address);
    if (address >= FW_WINDOW && address < FW_WINDOW + 0x100) return fw_window[(address - FW_WINDOW) / 4];
    if (address >= ALIGN && address < ALIGN + 0x20 && (address & 0xF) < 0xC) return regs[address];
    switch (address) {
    case ID: return ID_VALUE;
    case STATUS: return status();
    case CAPTURE_STATUS: return read_capture_status();
    case METER_STATUS: return read_meter_status();
    case METER_CONTROL: return uint32_t(meters.empty() ? 0 : meters.back().antenna << 1);
    case FW_CONFIG:
      // read once when the firmware starts
      if (++config_reads > 1) anomaly("FW_CONFIG read again");
      return config;
    case COV_STATUS: return read_cov_status();
    case COV_CYCLES: return 786849;
    case SOLVER_STATUS: return solver_status;
    case SOLVER_CYCLES: return 54918;
    case GENERATOR: return generator_status;
    case SPI_DATA: return 0x01;
    case ALARM: return alarm;
    case BB_ARRIVAL: return links[0].arrival;
    case OBS_ARRIVAL: return links[1].arrival;
    case CONTROL: case DAC_ALIGNED: case BANK: case ACCEPTED: case SPI_CONTROL: case CONVERTER: case BB_RELEASE:
    case OBS_RELEASE: case CAPTURE_FLOOR: case CAPTURE_DEADLINE: case ALARM_MASK: case METER_DEADLINE:
      return regs[address];
    }
    char text[64];
    snprintf(text, sizeof text, "read of unmodelled register %06x", address);
    anomaly(text);
    return 0;
  }

  void write(uint32_t address, uint32_t value) {
    if (address >= FW_WINDOW && address < FW_WINDOW + 0x100) {
      uint32_t k = (address - FW_WINDOW) / 4;
      fw_window[k] = value;
      if (k >= 32 + EVENT_FIRST && k < 32 + EVENT_FIRST + EVENT_WORDS)
        note("event %u %u %u %u", value >> 17, (value >> 16) & 1, value & 0xFF, (value >> 8) & 0xFF);
      if (address == FW_GLOBAL + 4) slot_end(value);
      return;
    }
    if (address >= ALIGN && address < ALIGN + 0x20 && (address & 0xF) < 0xC) {
      regs[address] = value;
      return;
    }
    switch (address) {
    case DAC_ALIGNED: case SPI_CONTROL: case SPI_DATA: case CONVERTER: case BB_RELEASE:
    case OBS_RELEASE: case ALARM_MASK:
      regs[address] = value;
      return;
    case ALARM:
      alarm &= ~value;
      return;
    case CAPTURE_FLOOR:
    case CAPTURE_DEADLINE:
      if (value != (address == CAPTURE_FLOOR ? floor_expected : deadline_expected))
        anomaly("capture floor or deadline differs from the model's thresholds");
      regs[address] = value;
      return;
    case ACCEPTED:
      regs[ACCEPTED] = value & 3;
      return;
    case METER_DEADLINE:
      regs[METER_DEADLINE] = value & 0xFFFFFFu;
      return;
    case METER_CONTROL:
      if (value & 4) kill_meter((1u << 2) | (2u << 4));
      if (value & 1) start_meter(value);
      return;
    case CONTROL:
      if (meter_running >= 0 && ((value ^ regs[CONTROL]) & (1u << 3)))
        anomaly("observation select changed while the meter runs");
      regs[address] = value;
      return;
    case SWAP:
      if (generator_status & 1u << 2) anomaly("swap while the generator runs");
      if (meter_running >= 0 && (value >> meters[meter_running].antenna & 1))
        anomaly("swap of the metered antenna while the meter runs");
      if (!trigger("swap")) regs[BANK] ^= value & 3;
      return;
    case CAPTURE_CONTROL:
      if (value & 1) start_capture(value);
      return;
    case COV_CONTROL:
      if (value & 1) start_array(value);
      return;
    case SOLVER_CONTROL:
      if (value & 1) start_solver(value);
      return;
    case GENERATOR:
      if ((value & 1) && meter_running >= 0) anomaly("generator start while the meter runs");
      if (value & 1) generator_status = trigger("generator") ? 0 : 1u << 3;
      return;
    }
    char text[64];
    snprintf(text, sizeof text, "write of unmodelled register %06x", address);
    anomaly(text);
  }

  void start_solver(uint32_t control) {
    int antenna = (control >> 1) & 1;
    int lambda = int((control >> 8) & 0x3F);
    if (lambda & 0x20) lambda -= 64;
    if (trigger("solver")) {
      solver_status = 0;
      return;
    }
    note("solve %d %d %d", antenna, lambda, (control >> 16) & 7);
    int flag = 0;
    if (flags[antenna].empty())
      anomaly("solver start beyond the trace");
    else {
      flag = flags[antenna].front();
      flags[antenna].pop_front();
    }
    solver_status = (1u << 1) | (uint32_t(flag) << 2);
  }

  // trace

  bool load(const char *path) {
    std::ifstream in(path);
    if (!in) return false;
    regs[METER_DEADLINE] = METER_DEADLINE_RESET;
    std::string line;
    while (std::getline(in, line)) {
      std::istringstream s(line);
      std::string kind;
      if (!(s >> kind) || kind[0] == '#') continue;
      bool ok = true;
      if (kind == "slots") {
        ok = bool(s >> slots);
      } else if (kind == "thresholds") {
        ok = bool(s >> floor_expected >> deadline_expected >> meter_deadline_expected);
      } else if (kind == "config") {
        ok = bool(s >> config);
      } else if (kind == "align") {
        int antenna;
        uint32_t words[3];
        ok = bool(s >> antenna >> words[0] >> words[1] >> words[2]);
        for (int w = 0; w < 3 && ok; w++) regs[ALIGN + 0x10 * (antenna & 1) + 4 * w] = words[w];
      } else if (kind == "meter") {
        int antenna;
        std::string result;
        MeterEntry e;
        ok = bool(s >> antenna >> result);
        e.valid = result == "valid";
        for (int p = 0; p < 2 && ok && e.valid; p++)
          for (int j = 0; j < METER_BINS && ok; j++) ok = bool(s >> e.se[p][j] >> e.count[p][j]);
        if (ok) meter_entries[antenna & 1].push_back(e);
      } else if (kind == "capture") {
        int antenna;
        std::string result;
        Entry e;
        ok = bool(s >> antenna >> result);
        e.valid = result == "valid";
        if (ok && e.valid) {
          ok = bool(s >> e.mode);
          for (int k = 0; k < 5 && ok; k++) ok = bool(s >> e.powers[k]);
        }
        if (ok) entries[antenna & 1].push_back(e);
      } else if (kind == "correlation") {
        int antenna;
        ok = bool(s >> antenna) && !entries[antenna & 1].empty();
        if (ok) {
          Entry &e = entries[antenna & 1].back();
          e.correlation.resize(129);
          for (int k = 0; k < 129 && ok; k++) ok = bool(s >> e.correlation[k]);
          e.has_correlation = ok;
        }
      } else if (kind == "solve") {
        int antenna, flag;
        ok = bool(s >> antenna >> flag);
        if (ok) flags[antenna & 1].push_back(flag);
      } else if (kind == "reset") {
        Trigger t;
        ok = bool(s >> t.slot >> t.op >> t.ordinal);
        if (ok) triggers.push_back(t);
      } else if (kind == "train") {
        Training t;
        std::string name;
        int phase;
        ok = bool(s >> t.slot >> name) && (name == "bb" || name == "obs");
        t.observation = name == "obs";
        while (ok && s >> phase) t.phases.push_back(phase % 3);
        ok = ok && !t.phases.empty();
        if (ok) trainings.push_back(t);
      } else if (kind == "lost" || kind == "restored") {
        int at;
        ok = bool(s >> at);
        if (ok) link_changes[at] = kind == "restored";
      } else if (kind == "poke") {
        Poke p;
        ok = bool(s >> p.slot >> p.antenna >> p.field >> p.value);
        if (ok) pokes.push_back(p);
      } else if (kind == "expect") {
        continue;
      } else {
        ok = false;
      }
      if (!ok) {
        fprintf(stderr, "engine_model: unparsed trace line: %s\n", line.c_str());
        return false;
      }
    }
    for (const Training &t : trainings)
      if (t.slot < 0) start_training(t);
    return slots > 0;
  }

  bool load_layout(const char *path) {
    std::ifstream in(path);
    std::string name;
    uint32_t value;
    while (in >> name >> value) layout[name] = int(value);
    return layout.count("fw") && layout.count("antenna") && layout.count("antenna_size");
  }

  void close(const char *reason) {
    for (int a = 0; a < 2; a++) {
      for (const Capture &c : captures) {
        if (c.antenna != a) continue;
        int32_t gain_i = int32_t(c.setting[1] << 14) >> 14, gain_q = int32_t(c.setting[2] << 14) >> 14;
        note("capture %d bank %d align %u %u %d %d mode %s%s", a, c.bank, c.setting[0] & 0x7FF,
             (c.setting[0] >> 16) & 0x1F, gain_i, gain_q, c.modes.empty() ? "-" : c.modes.c_str(),
             c.killed ? " killed" : c.extra ? " extra" : c.resolved ? "" : " unresolved");
      }
      for (const Meter &m : meters)
        if (m.antenna == a)
          note("meter %d bank %d accepted %d%s", a, m.bank, m.accepted,
               m.killed ? " killed" : m.extra ? " extra" : m.resolved ? "" : " unresolved");
      note("left %d captures %zu solves %zu meters %zu", a, entries[a].size(), flags[a].size(),
           meter_entries[a].size());
    }
    for (const Link &link : links)
      if (link.trained) note("link %s %s", link.name, link.aligned ? "aligned" : "down");
    note("end %s slot %d", reason, slot);
    fclose(log);
    log = nullptr;
  }
};

Model model;

}  // namespace

extern "C" int model_open(const char *trace, const char *log, const char *layout)
{
  model.log = fopen(log, "w");
  if (!model.log) return 1;
  if (!model.load(trace) || !model.load_layout(layout)) {
    fprintf(model.log, "end unparsed trace or layout\n");
    return 1;
  }
  return 0;
}

// A STATUS read right after another one is a polling loop, whose waits the counter shortens.
extern "C" int model_access(int write, int address, int wdata, int *rdata, int *skip)
{
  static bool polling = false;
  bool status = !write && uint32_t(address) == STATUS;
  *skip = status && polling ? SKIP_CYCLES : 0;
  polling = status;
  *rdata = 0;
  if (write)
    model.write(uint32_t(address), uint32_t(wdata));
  else
    *rdata = int(model.read(uint32_t(address)));
  return model.finished ? 1 : 0;
}

extern "C" int model_poke(int *index, int *value)
{
  if (model.poke_queue.empty()) return 0;
  *index = model.poke_queue.front().first;
  *value = model.poke_queue.front().second;
  model.poke_queue.pop_front();
  return 1;
}

extern "C" void model_close(const char *reason)
{
  if (model.log) model.close(reason);
}
