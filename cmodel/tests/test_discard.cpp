#include <algorithm>

#include "check.h"
#include "reference.h"

using namespace reference;
using namespace hnic;

namespace {

enum class Cause { kCrc, kSegLen, kShort, kLong, kAbortLen, kAbortLink, kLinkLost, kOverflow, kAbortOverflow };

// Port 0 commits 200 bytes, then a 1,000-byte frame from byte 200 of page
// 0 enters pages 1, 16 and 17 (and 18) and takes 16 to 18 (or 19) before it
// fails. A bad segment status comes on the third of four segments. The
// discard must keep page 1 (link[0]) as the prefetched page and return
// only the later pages. Those pages then go to port 1, and port 0's next
// frame must follow its own new link out of page 1.
void run(Cause cause, int expected_cause, std::vector<int> expected_pages) {
  const uint64_t seed = 50 + uint64_t(cause);
  check::note(check::format("seed %llu", static_cast<unsigned long long>(seed)));
  Bench bench(seed);
  EgressModel &m = bench.model();

  bench.frame(0, random_bytes(bench.random, 200), FramePlan{{200}, 18});
  bench.drain();
  Bytes bytes = random_bytes(bench.random, 1000);
  FramePlan plan{{256, 256, 256, 232}, 18};
  if (cause == Cause::kShort) plan.declared = 1010;
  if (cause == Cause::kLong) plan.declared = 900;
  if (cause == Cause::kCrc || cause == Cause::kSegLen || cause == Cause::kOverflow) {
    plan.bad_segment = 2;
    plan.bad_status = cause == Cause::kCrc ? kSegCrcErr : cause == Cause::kSegLen ? kSegLenErr : kSegOverflow;
  }
  int declared = plan.declared < 0 ? 1000 : plan.declared;
  std::vector<Segment> segments = cut_frame(bench.random, 0, bytes, plan);

  // port 4 has a frame open too, port 3 has none
  Bytes other = random_bytes(bench.random, 700);
  std::vector<Segment> other_segments = cut_frame(bench.random, 4, other, FramePlan{{200, 500}, 18});
  bench.segment(other_segments[0]);

  bool cut_short = cause == Cause::kAbortLen || cause == Cause::kAbortLink || cause == Cause::kLinkLost ||
                   cause == Cause::kAbortOverflow;
  uint32_t released = m.credit(0).released;
  int generation = m.generation();
  for (size_t i = 0; i < segments.size() && (!cut_short || i < 3); ++i) bench.segment(segments[i]);
  if (cause == Cause::kAbortLen) bench.entry(abort_entry(0x09, kAbortLen));
  if (cause == Cause::kAbortLink) bench.entry(abort_entry(0x19, kAbortLink));
  if (cause == Cause::kAbortOverflow) bench.entry(abort_entry(0x09, kAbortOverflow));
  if (cause == Cause::kLinkLost) bench.link_lost();

  // the discard itself, against fixed values
  bool port4_cut = cause == Cause::kAbortLink || cause == Cause::kLinkLost;
  check::expect(int(bench.discard_log.size()) == (port4_cut ? 2 : 1),
                check::format("%zu discards", bench.discard_log.size()));
  if (!bench.discard_log.empty()) {
    const Discard &d = bench.discard_log.front();
    check::expect(d.port == 0 && d.cause == expected_cause && d.length == declared,
                  check::format("discard port %d cause %d length %d", d.port, d.cause, d.length));
  }
  if (port4_cut && bench.discard_log.size() == 2)
    check::expect(bench.discard_log[1].port == 4 && bench.discard_log[1].cause == kDiscLink,
                  "second discard is not port 4's link loss");
  check::expect(m.generation() == ((generation + (port4_cut ? 1 : 0)) & 15), "generation step");
  check::expect(m.write_page(0) == 0 && m.write_offset(0) == 200 && m.prefetched_page(0) == 1,
                check::format("rewound to %d:%d prefetched %d", m.write_page(0), m.write_offset(0),
                              m.prefetched_page(0)));
  check::expect(m.credit(0).released == released + uint32_t(declared), "declared length not released");
  std::vector<int> returned;
  for (const FreePush &f : m.expected_frees)
    if (f.port == 0) {
      returned.push_back(f.page);
      check::expect(!f.from_reader, "discard free marked as a reader free");
    }
  std::string text;
  for (int page : returned) text += " " + std::to_string(page);
  check::expect(returned == expected_pages, "pages returned:" + text);

  // the rest of a failed frame is dropped and not counted again
  if (!cut_short) check::expect(!m.frame_open(0) && m.write_offset(0) == 200, "segments after the discard were merged");
  if (!port4_cut) bench.segment(other_segments[1]), bench.expect_frame(4, other);

  // the returned pages go to port 1
  bench.push_all_frees();
  auto taken_by_port1 = [&]() {
    int found = 0;
    for (const auto &take : bench.take_log)
      if (take.second == 1 && std::find(expected_pages.begin(), expected_pages.end(), take.first) != expected_pages.end())
        ++found;
    return found;
  };
  while (bench.ok()) {
    bench.frame(1, random_bytes(bench.random, 9212));
    if (taken_by_port1() == int(expected_pages.size())) break;
    bench.drain();
  }

  // port 0 runs through page 1 and on into new pages while port 1 holds
  // the returned ones
  for (int length : {600, 2000, 9212}) bench.frame(0, random_bytes(bench.random, length));
  check::expect(m.link(1) != expected_pages.front(), "link[1] still names the returned page");
  bench.drain();
  bench.final_check();
}

}  // namespace

TEST(discard_crc) { run(Cause::kCrc, kDiscCrc, {16, 17, 18}); }
TEST(discard_seg_len) { run(Cause::kSegLen, kDiscLen, {16, 17, 18}); }
TEST(discard_short_frame) { run(Cause::kShort, kDiscLen, {16, 17, 18, 19}); }
TEST(discard_long_frame) { run(Cause::kLong, kDiscLen, {16, 17, 18, 19}); }
TEST(discard_abort_len) { run(Cause::kAbortLen, kDiscLen, {16, 17, 18}); }
TEST(discard_abort_link) { run(Cause::kAbortLink, kDiscLink, {16, 17, 18}); }
TEST(discard_link_lost) { run(Cause::kLinkLost, kDiscLink, {16, 17, 18}); }
TEST(discard_seg_overflow) { run(Cause::kOverflow, kDiscOverflow, {16, 17, 18}); }
TEST(discard_abort_overflow) { run(Cause::kAbortOverflow, kDiscOverflow, {16, 17, 18}); }

// LOSS AND ABORT IN ONE CYCLE
// The packer takes the clock alarm ahead of an abort entry that reaches it
// in the same cycle, so every open frame goes as a link loss in port order.
// A link abort reports a loss of its own and steps the generation again.
// Ports 1, 4 and 6 have frames open and port 6 carries the abort.
void alarm_with_abort(int cause, int steps) {
  const uint64_t seed = 66 + uint64_t(cause);
  check::note(check::format("seed %llu", static_cast<unsigned long long>(seed)));
  Bench bench(seed);
  EgressModel &m = bench.model();
  for (int port : {1, 4, 6}) {
    std::vector<Segment> segments =
        cut_frame(bench.random, port, random_bytes(bench.random, 500), FramePlan{{250, 250}, 18});
    bench.segment(segments[0]);
  }
  int generation = m.generation();
  bench.link_lost();
  bench.entry(abort_entry(0x40, cause));
  check::expect(bench.discard_log.size() == 3, check::format("%zu discards", bench.discard_log.size()));
  const int order[3] = {1, 4, 6};
  for (size_t i = 0; i < bench.discard_log.size() && i < 3; ++i) {
    const Discard &d = bench.discard_log[i];
    check::expect(d.port == order[i] && d.cause == kDiscLink && d.length == 500,
                  check::format("discard %zu: port %d cause %d length %d", i, d.port, d.cause, d.length));
  }
  check::expect(m.generation() == ((generation + steps) & 15),
                check::format("generation stepped by %d, expected %d", (m.generation() - generation) & 15, steps));
  for (int port : {1, 4, 6}) bench.frame(port, random_bytes(bench.random, 700));
  bench.push_all_frees();
  bench.drain();
  bench.final_check();
}

TEST(alarm_with_link_abort) { alarm_with_abort(kAbortLink, 2); }
TEST(alarm_with_len_abort) { alarm_with_abort(kAbortLen, 1); }
TEST(alarm_with_overflow_abort) { alarm_with_abort(kAbortOverflow, 1); }

// QUOTA
// The host overruns its credit on port 2 and the page take at the limit is
// refused. The word that completes the page is still written.
TEST(discard_quota) {
  const uint64_t seed = 60;
  check::note(check::format("seed %llu", static_cast<unsigned long long>(seed)));
  Bench bench(seed);
  EgressModel &m = bench.model();
  for (int i = 0; i < 3; ++i) bench.frame(2, random_bytes(bench.random, 9212));
  check::expect(m.credit(2).held == 109, check::format("%d pages held after three jumbo frames", m.credit(2).held));
  int start_page = m.write_page(2), start_offset = m.write_offset(2), prefetched = m.prefetched_page(2);

  bench.frame(2, random_bytes(bench.random, 2000), FramePlan{}, false);
  check::expect(bench.discard_log.size() == 1 && bench.discard_log[0].cause == kDiscQuota &&
                    bench.discard_log[0].length == 2000,
                "over-credit frame not discarded as a quota overrun");
  check::expect(m.credit(2).held == 109 && m.write_page(2) == start_page && m.write_offset(2) == start_offset &&
                    m.prefetched_page(2) == prefetched,
                check::format("after the quota discard held %d pointer %d:%d", m.credit(2).held, m.write_page(2),
                              m.write_offset(2)));

  // an empty ABORT_LINK mask still steps the generation
  int generation = m.generation();
  bench.entry(abort_entry(0, kAbortLink));
  check::expect(m.generation() == ((generation + 1) & 15), "empty ABORT_LINK did not step the generation");

  bench.drain();
  bench.frame(2, random_bytes(bench.random, 9212));
  bench.drain();
  bench.final_check();
}

// A first segment on a port with an open frame is a violation, and the
// open frame goes as a length error.
TEST(first_segment_while_open) {
  check::note("seed 61");
  Bench bench(61);
  Bytes a = random_bytes(bench.random, 600), b = random_bytes(bench.random, 300);
  std::vector<Segment> first = cut_frame(bench.random, 5, a, FramePlan{{300, 300}, 18});
  bench.segment(first[0]);
  bench.allow_violation();
  bench.frame(5, b, FramePlan{{300}, 18});
  check::expect(bench.discard_log.size() == 1 && bench.discard_log[0].cause == kDiscLen, "open frame not discarded");
  bench.drain();
  bench.final_check();
}

// A grant with no work and a free push that was not expected are refused.
TEST(refused_inputs) {
  check::note("seed 62");
  Bench bench(62);
  EgressModel &m = bench.model();
  GrantResult g = m.reader_grant(3);
  check::expect(!g.valid, "grant to an idle port accepted");
  check::expect(m.violations.size() == 1, check::format("%zu violations for an idle grant", m.violations.size()));
  m.violations.clear();
  int free_before = m.free_count();
  std::string why;
  check::expect(!m.free_push(500, &why), "push of a free page accepted");
  check::expect(m.free_count() == free_before, "refused push changed the free list");
  m.violations.clear();
  bench.frame(3, random_bytes(bench.random, 100));
  bench.drain();
  bench.final_check();
}

// A frame ending exactly at byte 255 takes the next page with its last
// byte. The following frame starts at byte 0 of the entered page, and its
// discard keeps that page's link target as the prefetched page.
TEST(discard_after_page_end) {
  const uint64_t seed = 63;
  check::note(check::format("seed %llu", static_cast<unsigned long long>(seed)));
  Bench bench(seed);
  EgressModel &m = bench.model();
  bench.frame(0, random_bytes(bench.random, 256));
  check::expect(m.write_page(0) == 1 && m.write_offset(0) == 0 && m.prefetched_page(0) == 16,
                "pointer after a frame ending at byte 255");
  FramePlan plan{{256, 256, 256, 232}, 0, -1, 3, kSegCrcErr};
  bench.frame(0, random_bytes(bench.random, 1000), plan, false);
  check::expect(m.write_page(0) == 1 && m.write_offset(0) == 0 && m.prefetched_page(0) == 16,
                "pointer after the discard");
  std::vector<int> returned;
  for (const FreePush &f : m.expected_frees) returned.push_back(f.page);
  check::expect(returned == std::vector<int>({17, 18, 19}), "pages returned by the discard");
  bench.drain();
  for (int length : {600, 9212}) bench.frame(0, random_bytes(bench.random, length));
  bench.drain();
  bench.final_check();
}

// The take made by the last byte of a frame at byte 255 is refused at the
// limit, so the whole frame is a quota overrun. One byte less commits.
TEST(quota_at_last_byte) {
  const uint64_t seed = 64;
  check::note(check::format("seed %llu", static_cast<unsigned long long>(seed)));
  Bench bench(seed);
  for (int i = 0; i < 3; ++i) bench.frame(6, random_bytes(bench.random, 9212));
  check::expect(bench.model().write_offset(6) == 244, "pointer after three jumbo frames");
  bench.frame(6, random_bytes(bench.random, 780), FramePlan{}, false);
  check::expect(bench.discard_log.size() == 1 && bench.discard_log[0].cause == kDiscQuota,
                "frame whose last byte needs a refused page not discarded");
  bench.frame(6, random_bytes(bench.random, 779));
  check::expect(bench.discard_log.size() == 1 && bench.model().credit(6).held == 112,
                "frame ending at byte 254 with 112 pages held not committed");
  bench.drain();
  bench.final_check();
}

// STRAY SEGMENTS
// A segment for a port without an open frame is dropped and counted as a
// length error. The rest of a frame discarded by its payload CRC is dropped
// up to its last segment without being counted again.
TEST(stray_segment) {
  const uint64_t seed = 65;
  check::note(check::format("seed %llu", static_cast<unsigned long long>(seed)));
  Bench bench(seed);
  EgressModel &m = bench.model();
  bench.frame(2, random_bytes(bench.random, 300));
  uint32_t released = m.credit(2).released;

  auto stray = [&](int length) {
    std::vector<Segment> segments = cut_frame(bench.random, 2, random_bytes(bench.random, length), FramePlan{{length}, 18});
    for (SegEntry &e : segments[0].entries) {
      e.first = false;
      e.frame_len = 0;
    }
    bench.allow_violation();
    bench.segment(segments[0]);
  };
  size_t before = bench.discard_log.size();
  stray(100);
  check::expect(bench.discard_log.size() == before + 1 && bench.discard_log.back().port == 2 &&
                    bench.discard_log.back().cause == kDiscLen && bench.discard_log.back().length == 0,
                "stray segment after a commit not counted as a length error of 0 bytes");
  check::expect(m.write_offset(2) == 44 && m.credit(2).released == released, "stray segment merged or released");

  before = bench.discard_log.size();
  FramePlan plan{{100, 100, 100}, 18, -1, 0, kSegCrcErr};
  bench.frame(2, random_bytes(bench.random, 300), plan, false);
  check::expect(bench.discard_log.size() == before + 1 && bench.discard_log.back().cause == kDiscCrc,
                "CRC-discarded frame not counted exactly once");
  before = bench.discard_log.size();
  stray(60);
  check::expect(bench.discard_log.size() == before + 1 && bench.discard_log.back().cause == kDiscLen,
                "stray segment after a dropped frame not counted");
  bench.frame(2, random_bytes(bench.random, 500));
  bench.drain();
  bench.final_check();
}
