#include <cstdlib>
#include <fstream>
#include <functional>
#include <map>
#include <set>
#include <sstream>

#include "check.h"
#include "reference.h"

using namespace reference;
using namespace hnic;

// The link cases are written for the top-level testbench. Each one that
// changes what the packer, the queue manager or the reader see is replayed
// here by hand, with the host's part reduced to the model inputs it causes.

namespace {

void note_seed(uint64_t seed) { check::note(check::format("seed %llu", static_cast<unsigned long long>(seed))); }

// page limit 38 from the reset, as the cases assume
void limit_38(Bench &bench, std::initializer_list<int> ports) {
  for (int p : ports) check::expect(bench.write_limit(p, 38), "limit 38 refused");
  bench.reset();
}

int credit_left(Bench &bench, int port) {
  const PortCredit &c = bench.model().credit(port);
  return int((c.credit_limit - c.accepted) & 0xFFFFFF);
}

std::vector<Segment> segments_of(Bench &bench, int port, const Bytes &bytes, std::vector<int> sizes) {
  return cut_frame(bench.random, port, bytes, FramePlan{sizes, 18});
}

void loss_on_forward_lanes(Bench &bench) { bench.entry(abort_entry(0xFF, kAbortLink)); }

}  // namespace

// LINK CASES
TEST(link_case_restart_after_stale_lock) {
  note_seed(120);
  Bench bench(120);
  limit_38(bench, {0});
  bench.reset();
  bench.reset();
  bench.frame(0, random_bytes(bench.random, 1000));
  check::expect(bench.discards == 0, "discard after two core resets");
  bench.drain();
  check::expect(credit_left(bench, 0) == 9216, check::format("credit left %d after the drain", credit_left(bench, 0)));
  bench.final_check();
}

TEST(link_case_credit_back_after_repeated_loss) {
  note_seed(121);
  Bench bench(121);
  limit_38(bench, {1});
  int generation = bench.model().generation();
  for (int i = 0; i < 4; ++i) {
    loss_on_forward_lanes(bench);
    check::expect(credit_left(bench, 1) == 9216, check::format("credit left %d after loss %d", credit_left(bench, 1), i));
  }
  check::expect(bench.model().generation() == ((generation + 4) & 15), "generation after four losses");
  bench.frame(1, random_bytes(bench.random, 9212));
  check::expect(bench.discards == 0, "discard for a frame that never arrived, or for the last frame");
  bench.drain();
  bench.final_check();
}

TEST(link_case_loss_mid_frame) {
  note_seed(122);
  Bench bench(122);
  EgressModel &m = bench.model();
  Bytes old_frame = random_bytes(bench.random, 1500);
  std::vector<Segment> segments = segments_of(bench, 2, old_frame, {256, 256, 256, 256, 256, 220});
  bench.segment(segments[0]);
  bench.segment(segments[1]);
  int generation = m.generation();
  loss_on_forward_lanes(bench);
  check::expect(bench.discard_log.size() == 1 && bench.discard_log[0].cause == kDiscLink &&
                    bench.discard_log[0].length == 1500 && m.credit(2).released == 1500,
                "partial frame not discarded once as DISC_LINK with 1,500 bytes released");
  check::expect(m.generation() == ((generation + 1) & 15), "generation did not step by one");
  bench.frame(2, random_bytes(bench.random, 1500));
  bench.drain();
  check::expect(bench.discards == 1, "more than one discard");
  bench.final_check();
}

TEST(link_case_double_loss) {
  note_seed(123);
  Bench bench(123);
  limit_38(bench, {0, 3});
  for (int p : {0, 3}) {
    Bytes bytes = random_bytes(bench.random, 3000);
    std::vector<Segment> segments = segments_of(bench, p, bytes, {});
    bench.segment(segments[0]);
  }
  bench.reset();
  for (int p : {0, 3}) {
    check::expect(credit_left(bench, p) == 9216, check::format("port %d credit %d after the reset", p, credit_left(bench, p)));
    bench.frame(p, random_bytes(bench.random, 9156));
    bench.frame(p, random_bytes(bench.random, 60));
  }
  check::expect(bench.discards == 0, "discard within the window after the reset");
  bench.drain();
  for (int p : {0, 3})
    check::expect(credit_left(bench, p) == 9216, check::format("port %d credit %d after the drain", p, credit_left(bench, p)));
  bench.final_check();
}

TEST(link_case_return_loss_only) {
  note_seed(124);
  Bench bench(124);
  int generation = bench.model().generation();
  for (int round = 0; round < 40 && bench.ok(); ++round) {
    for (int p = 0; p < kPorts; ++p) bench.frame(p, random_bytes(bench.random, 60));
    for (int i = 0; i < 8; ++i) {
      int p = bench.random.range(0, kPorts - 1);
      if (bench.has_work(p)) bench.grant(p);
    }
  }
  bench.drain();
  check::expect(bench.discards == 0 && bench.model().generation() == generation, "discard or generation step");
  bench.final_check();
}

TEST(link_case_core_reset_mid_frame) {
  note_seed(125);
  Bench bench(125);
  limit_38(bench, {4});
  EgressModel &m = bench.model();
  Bytes bytes = random_bytes(bench.random, 2000);
  std::vector<Segment> segments = segments_of(bench, 4, bytes, {256, 256, 256, 256, 256, 256, 256, 208});
  for (int i = 0; i < 4; ++i) bench.segment(segments[i]);
  bench.reset();
  check::expect(m.credit(4).accepted == 0 && m.credit(4).released == 0 && m.credit(4).credit_limit == 9216 &&
                    !m.has_work(4) && !m.frame_open(4),
                "core reset did not empty port 4 and restart its credit at 9,216");
  bench.frame(4, random_bytes(bench.random, 2000));
  bench.drain();
  bench.final_check();
}

TEST(link_case_crc_error_mid_frame) {
  note_seed(126);
  Bench bench(126);
  EgressModel &m = bench.model();
  FramePlan plan{{256, 256, 188}, 18, -1, 1, kSegCrcErr};
  bench.frame(5, random_bytes(bench.random, 700), plan, false);
  bench.frame(5, random_bytes(bench.random, 300));
  check::expect(bench.discard_log.size() == 1 && bench.discard_log[0].cause == kDiscCrc && m.credit(5).released == 700,
                "700-byte frame not discarded once as DISC_CRC with 700 bytes released");
  bench.drain();
  bench.final_check();
}

TEST(link_case_crc_error_first_segment) {
  note_seed(127);
  Bench bench(127);
  EgressModel &m = bench.model();
  FramePlan plan{{256, 256, 88}, 18, -1, 0, kSegCrcErr};
  bench.frame(6, random_bytes(bench.random, 600), plan, false);
  check::expect(m.credit(6).accepted == 600 && m.credit(6).released == 600 && bench.discard_log.size() == 1 &&
                    bench.discard_log[0].cause == kDiscCrc,
                "first-segment CRC error not counted once with 600 bytes accepted and released");
  bench.drain();
  bench.final_check();
}

// Every case of the file must be replayed above or be listed as one the
// model does not see, so a new case fails until it is placed.
TEST(cases_link) {
  static const std::map<std::string, bool> known = {
      {"restart_after_stale_lock", true},      {"credit_back_after_repeated_loss", true},
      {"loss_mid_frame", true},                {"double_loss", true},
      {"return_loss_only", true},              {"core_reset_mid_frame", true},
      {"forward_loss_return_runs", false},
      {"crc_error_mid_frame", true},           {"crc_error_first_segment", true},
      {"register_response_lost", false},       {"register_request_lost", false},
      {"register_repeat_in_flight", false},    {"register_first_after_power_on", false},
  };
  const char *directory = std::getenv("HNIC_CASES_DIR");
  std::string path = std::string(directory ? directory : "tests/cases") + "/link_cases.txt";
  std::ifstream file(path);
  if (!file) {
    check::fail("cannot open " + path);
    return;
  }
  std::set<std::string> seen;
  int outside = 0;
  for (std::string line; std::getline(file, line);) {
    std::istringstream words(line);
    std::string first, name;
    if (!(words >> first) || first != "case") continue;
    words >> name;
    seen.insert(name);
    auto found = known.find(name);
    if (found == known.end())
      check::fail("case " + name + " is neither replayed nor listed as outside the model");
    else if (!found->second)
      ++outside;
  }
  for (const auto &entry : known)
    if (!seen.count(entry.first)) check::fail("case " + entry.first + " is no longer in " + path);
  check::note(check::format("%zu cases, %d register cases do not reach the model", seen.size(), outside));
}
