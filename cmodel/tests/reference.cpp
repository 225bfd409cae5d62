#include "reference.h"

#include <algorithm>
#include <cstring>

#include "check.h"

using namespace hnic;

namespace reference {

// SECDED

namespace {

std::array<uint8_t, 64> build_columns() {
  std::array<uint8_t, 64> columns{};
  int j = 0;
  for (int a = 0; a < 8; ++a)
    for (int b = a + 1; b < 8; ++b)
      for (int c = b + 1; c < 8; ++c) columns[j++] = uint8_t(1 << a | 1 << b | 1 << c);
  for (int a = 0; a < 8 && j < 64; ++a)
    for (int b = a + 1; b < 8 && j < 64; ++b)
      for (int c = b + 1; c < 8 && j < 64; ++c)
        for (int d = c + 1; d < 8 && j < 64; ++d)
          for (int e = d + 1; e < 8 && j < 64; ++e)
            columns[j++] = uint8_t(1 << a | 1 << b | 1 << c | 1 << d | 1 << e);
  if (check::planted("secded")) columns[56] = 0x2F;
  return columns;
}

int signed24(uint32_t value) {
  value &= 0xFFFFFF;
  return value & 0x800000 ? int(value) - 0x1000000 : int(value);
}

}  // namespace

uint8_t column(int bit) {
  static const std::array<uint8_t, 64> columns = build_columns();
  return columns[bit];
}

uint8_t encode(uint64_t data) {
  uint8_t check = 0;
  for (int j = 0; j < 64; ++j)
    if (data >> j & 1) check ^= column(j);
  return check;
}

Ecc decode(uint64_t &data, uint8_t check) {
  uint8_t syndrome = check ^ encode(data);
  if (syndrome == 0) return Ecc::kClean;
  for (int j = 0; j < 64; ++j)
    if (syndrome == column(j)) {
      data ^= uint64_t(1) << j;
      return Ecc::kCorrected;
    }
  if ((syndrome & (syndrome - 1)) == 0) return Ecc::kCorrected;
  return Ecc::kDouble;
}

uint64_t lane_bits(const uint8_t *bytes) {
  uint64_t bits = 0;
  for (int i = 7; i >= 0; --i) bits = bits << 8 | bytes[i];
  return bits;
}

Bytes random_bytes(Random &random, int length) {
  Bytes bytes(length);
  for (uint8_t &byte : bytes) byte = uint8_t(random.next() >> 32);
  return bytes;
}

// HOST FRAMES

std::vector<Segment> cut_frame(Random &random, int port, const Bytes &bytes, const FramePlan &plan) {
  std::vector<int> sizes = plan.segments;
  int length = int(bytes.size());
  if (sizes.empty())
    for (int done = 0; done < length;) {
      int size = std::min(length - done, random.range(1, 256));
      sizes.push_back(size);
      done += size;
    }
  int declared = plan.declared < 0 ? length : plan.declared;

  std::vector<Segment> segments;
  int done = 0;
  for (size_t index = 0; index < sizes.size(); ++index) {
    Segment segment;
    segment.port = port;
    for (int used = 0; used < sizes[index];) {
      int count = plan.entry_bytes > 0 ? plan.entry_bytes : random.range(1, 18);
      count = std::min(count, sizes[index] - used);
      SegEntry e;
      e.port = port;
      e.sos = used == 0;
      e.eos = used + count == sizes[index];
      e.first = index == 0;
      e.last = index + 1 == sizes.size();
      e.frame_len = e.sos && e.first ? declared : 0;
      e.count = count;
      e.status = e.eos && int(index) == plan.bad_segment ? plan.bad_status : kSegOk;
      std::memcpy(e.data.data(), bytes.data() + done + used, count);
      segment.entries.push_back(e);
      used += count;
    }
    done += sizes[index];
    segments.push_back(segment);
  }
  return segments;
}

SegEntry abort_entry(uint8_t mask, int cause) {
  SegEntry e;
  e.abort = true;
  e.abort_mask = mask;
  e.abort_cause = cause;
  return e;
}

// BENCH

Bench::Bench(uint64_t seed, bool check_initial_links) : random(seed), model_(new EgressModel) {
  shadow_reset();
  if (!check_initial_links) {
    model_->links.clear();
    links_.clear();
  }
  update_credit();
  compare("power on");
}

bool Bench::ok() const { return mismatches_ == 0; }

void Bench::mismatch(const std::string &what) {
  ++mismatches_;
  check::fail(what + check::format(" (after %d entries, %d grants)", entries, grants));
}

int Bench::effective_limit(int port) const {
  int outstanding = signed24(ports_[port].credit_limit - ports_[port].released);
  return 2 + (outstanding > 0 ? (outstanding + 255) / 256 : 0);
}

void Bench::shadow_reset() {
  // Only links written since the reset are compared, because the reset
  // leaves the table contents to the implementation.
  std::fill(link_.begin(), link_.end(), -1);
  free_list_.clear();
  for (int page = 0; page < kPages; ++page) {
    free_list_.push_back(page);
    state_[page] = kFree;
    owner_[page] = -1;
  }
  writes_.clear();
  links_.clear();
  discards_.clear();
  pending_.clear();
  generation_ = 0;

  for (int p = 0; p < kPorts; ++p) {
    int limit = ports_[p].limit;
    ports_[p] = Port();
    ports_[p].limit = limit;
    ports_[p].window_limit = limit;
    commits_[p].clear();
    expected_out_[p].clear();
    assembling_[p].clear();
    assembling_open_[p] = false;
  }
  for (int p = 0; p < kPorts; ++p) {
    Port &port = ports_[p];
    int current = free_list_.front();
    free_list_.pop_front();
    int prefetched = free_list_.front();
    free_list_.pop_front();
    for (int page : {current, prefetched}) {
      state_[page] = kHeld;
      owner_[page] = p;
      port.chain.push_back(page);
    }
    port.page = current;
    port.prefetched = prefetched;
    link_[current] = prefetched;
    links_.push_back({current, prefetched});
  }
  update_credit();
  for (int p = 0; p < kPorts; ++p) last_credit_limit_[p] = ports_[p].credit_limit;
}

void Bench::update_credit() {
  auto raise = [&](Port &port) {
    int window = check::planted("credit") ? (port.window_limit - 1) * 256 : (port.window_limit - 2) * 256;
    uint32_t candidate = (port.released + uint32_t(window)) & 0xFFFFFF;
    if (signed24(candidate - port.credit_limit) > 0) port.credit_limit = candidate;
  };
  for (Port &port : ports_) raise(port);

  for (int p = 0; p < kPorts; ++p) {
    Port &port = ports_[p];
    if (port.limit <= port.window_limit) continue;
    int sum = port.limit;
    for (int q = 0; q < kPorts; ++q)
      if (q != p) sum += std::max(effective_limit(q), held(q));
    if (sum <= kPages) {
      port.window_limit = port.limit;
      raise(port);
    }
  }
}

// PACKER

void Bench::expect_write(int addr, const std::array<uint8_t, 32> &data) {
  BufWrite write;
  write.addr = addr;
  write.data.bytes = data;
  for (int g = 0; g < 4; ++g) write.check[g] = encode(lane_bits(&data[8 * g]));
  writes_.push_back(write);
  memory_[addr].data = data;
  memory_[addr].check = write.check;
}

bool Bench::merge(Port &port, int index, uint8_t byte) {
  port.tail[port.offset % 32] = byte;
  ++port.offset;
  if (port.offset % 32 == 0) {
    expect_write(port.page * 8 + (port.offset - 1) / 32, port.tail);
    port.tail.fill(0);
  }
  if (port.offset < kPageBytes) return true;

  int entered = port.prefetched;
  port.page = entered;
  port.offset = 0;
  port.pages.push_back(entered);
  if (held(index) >= effective_limit(index) || free_list_.empty()) {
    shadow_discard(index, kDiscQuota);
    return false;
  }
  int next = free_list_.front();
  free_list_.pop_front();
  if (state_[next] != kFree) mismatch("shadow: took a page that is not free");
  state_[next] = kHeld;
  owner_[next] = index;
  port.chain.push_back(next);
  port.prefetched = next;
  take_log.push_back({next, index});
  link_[entered] = next;
  links_.push_back({entered, next});
  return true;
}

void Bench::shadow_discard(int index, int cause) {
  Port &port = ports_[index];
  auto keep = std::find(port.chain.begin(), port.chain.end(), port.saved_prefetched);
  if (keep == port.chain.end()) {
    mismatch("shadow: prefetched page at the frame start left the chain");
    return;
  }
  for (auto it = keep + 1; it != port.chain.end(); ++it) {
    pending_.push_back({*it, index, false});
    state_[*it] = kPending;
  }
  port.chain.erase(keep + 1, port.chain.end());
  port.page = port.start_page;
  port.offset = port.start_offset;
  port.prefetched = port.saved_prefetched;
  port.tail = port.saved_tail;
  port.released = (port.released + uint32_t(port.declared)) & 0xFFFFFF;
  port.open = false;
  discards_.push_back({index, cause, port.declared});
  ++discards;
}

void Bench::shadow_commit(int index) {
  Port &port = ports_[index];
  if (port.offset % 32 != 0) expect_write(port.page * 8 + port.offset / 32, port.tail);
  Descriptor desc{port.start_page, port.start_offset, port.declared};
  commits_[index].push_back(desc);
  ReadFrame frame;
  frame.desc = desc;
  frame.pages = port.pages;
  port.ring.push_back(frame);
  port.open = false;
  ++commits;
}

void Bench::shadow_entry(const SegEntry &e) {
  if (e.abort) {
    int cause = e.abort_cause == kAbortLen        ? kDiscLen
                : e.abort_cause == kAbortOverflow ? kDiscOverflow
                                                  : kDiscLink;
    for (int p = 0; p < kPorts; ++p)
      if ((e.abort_mask >> p & 1) && ports_[p].open) {
        shadow_discard(p, cause);
        ports_[p].dropping = false;
      }
    if (e.abort_cause == kAbortLink) generation_ = (generation_ + 1) & 15;  // four bits in the STATUS word
    return;
  }

  Port &port = ports_[e.port];
  bool frame_end = e.eos && e.last;
  if (e.first && e.sos) {
    if (port.open) shadow_discard(e.port, kDiscLen);
    port.open = true;
    port.dropping = false;
    port.declared = e.frame_len;
    port.count = 0;
    port.start_page = port.page;
    port.start_offset = port.offset;
    port.saved_prefetched = port.prefetched;
    port.saved_tail = port.tail;
    port.pages.assign(1, port.page);
    port.accepted = (port.accepted + uint32_t(e.frame_len)) & 0xFFFFFF;
  }

  // The rest of a discarded frame is dropped up to its last segment. Any
  // other segment for a port without an open frame is dropped and counted
  // as a length error that releases nothing.
  if (!port.open) {
    if (port.dropping) {
      port.dropping = !frame_end;
    } else if (e.sos) {
      discards_.push_back({e.port, kDiscLen, 0});
      ++discards;
    }
    return;
  }

  if (port.count + e.count > port.declared) {
    shadow_discard(e.port, kDiscLen);
    port.dropping = !frame_end;
    return;
  }
  for (int i = 0; i < e.count; ++i)
    if (!merge(port, e.port, e.data[i])) {
      port.dropping = !frame_end;
      return;
    }
  port.count += e.count;

  if (e.eos && e.status != kSegOk) {
    static const int cause[4] = {kDiscCrc, kDiscCrc, kDiscLen, kDiscOverflow};
    shadow_discard(e.port, cause[e.status & 3]);
    port.dropping = !frame_end;
    return;
  }
  if (frame_end) {
    if (port.count == port.declared)
      shadow_commit(e.port);
    else
      shadow_discard(e.port, kDiscLen);
  }
}

void Bench::entry(const SegEntry &e) {
  model_->packer_entry(e);
  shadow_entry(e);
  ++entries;
  update_credit();
  compare("entry");
}

void Bench::segment(const Segment &s) {
  for (const SegEntry &e : s.entries) entry(e);
}

void Bench::frame(int port, const Bytes &bytes, const FramePlan &plan, bool expect_commit) {
  if (expect_commit) expect_frame(port, bytes);
  for (const Segment &s : cut_frame(random, port, bytes, plan)) segment(s);
}

void Bench::link_lost() {
  model_->link_lost();
  for (int p = 0; p < kPorts; ++p)
    if (ports_[p].open) {
      shadow_discard(p, kDiscLink);
      ports_[p].dropping = false;
    }
  generation_ = (generation_ + 1) & 15;  // four bits in the STATUS word
  update_credit();
  compare("link lost");
}

bool Bench::write_limit(int port, int pages) {
  bool accepted_by_model = model_->write_limit(port, pages);
  int sum = pages;
  for (int q = 0; q < kPorts; ++q)
    if (q != port) sum += ports_[q].limit;
  bool accepted = pages >= kLimitMin && pages <= kLimitMax && sum <= kPages;
  if (accepted) {
    ports_[port].limit = pages;
    ports_[port].window_limit = std::min(ports_[port].window_limit, pages);
  }
  if (accepted != accepted_by_model)
    mismatch(check::format("limit write port %d pages %d: model %s, expected %s", port, pages,
                           accepted_by_model ? "accepted" : "refused",
                           accepted ? "accepted" : "refused"));
  update_credit();
  compare("limit write");
  return accepted_by_model;
}

void Bench::reset(bool check_initial_links) {
  model_->reset();
  shadow_reset();
  if (!check_initial_links) {
    model_->links.clear();
    links_.clear();
  }
  compare("reset");
}

void Bench::set_ram_error(int addr, const Mask &mask) {
  model_->set_ram_error(addr, mask);
  masks_[addr] = mask;
}

bool Bench::push_free() {
  if (pending_.empty()) return false;
  std::vector<size_t> heads;
  bool reader_seen = false;
  uint8_t ports_seen = 0;
  for (size_t i = 0; i < pending_.size(); ++i) {
    const FreePush &f = pending_[i];
    if (f.from_reader) {
      if (!reader_seen) heads.push_back(i);
      reader_seen = true;
    } else {
      if (!(ports_seen >> f.port & 1)) heads.push_back(i);
      ports_seen |= uint8_t(1 << f.port);
    }
  }
  size_t pick = heads[random.next() % heads.size()];
  FreePush f = pending_[pick];
  pending_.erase(pending_.begin() + pick);
  std::string why;
  if (!model_->free_push(f.page, &why)) mismatch("free push of page " + std::to_string(f.page) + " refused: " + why);
  if (check::planted("pages"))
    free_list_.push_front(f.page);
  else
    free_list_.push_back(f.page);
  state_[f.page] = kFree;
  owner_[f.page] = -1;
  free_log.push_back(f);
  update_credit();
  compare("free push");
  return true;
}

void Bench::push_frees_in_order() {
  while (ok() && !pending_.empty()) {
    FreePush f = pending_.front();
    pending_.pop_front();
    std::string why;
    if (!model_->free_push(f.page, &why)) mismatch("free push of page " + std::to_string(f.page) + " refused: " + why);
    free_list_.push_back(f.page);
    state_[f.page] = kFree;
    owner_[f.page] = -1;
    free_log.push_back(f);
    update_credit();
    compare("free push");
  }
}

void Bench::push_all_frees() {
  while (ok() && push_free()) {
  }
}

// READER

bool Bench::has_work(int port) const { return ports_[port].reading || !ports_[port].ring.empty(); }

bool Bench::grant(int index) {
  GrantResult g = model_->reader_grant(index);
  ++grants;
  Port &port = ports_[index];
  if (!has_work(index)) {
    if (g.valid) mismatch(check::format("grant to idle port %d accepted", index));
    update_credit();
    compare("idle grant");
    return false;
  }

  bool started = false;
  if (!port.reading) {
    port.current = port.ring.front();
    port.ring.pop_front();
    port.reading = true;
    started = true;
  }
  ReadFrame &f = port.current;
  int offset = f.desc.start_byte, length = f.desc.length;
  int s = offset % 32;
  int n = (s + length + 31) / 32, m = (length + 31) / 32;

  bool read = false, sec = false, ded = false;
  int addr = -1, link_page = -1, freed = -1;
  if (f.reads < n) {
    read = true;
    int word_index = offset / 32 + f.reads;
    int page_index = word_index / 8, word = word_index % 8;
    if (page_index >= int(f.pages.size())) {
      mismatch("shadow: frame runs past the pages it was written to");
      return false;
    }
    int page = f.pages[page_index];
    addr = page * 8 + word;
    if (owner_[page] != index || state_[page] != kHeld)
      mismatch(check::format("shadow: port %d reads page %d, which it does not hold", index, page));
    if (g.valid && g.read && g.addr >= 0 && g.addr < kWords && owner_[g.addr / 8] != index)
      mismatch(check::format("port %d reads word %d in page %d, held by port %d", index, g.addr, g.addr / 8,
                             owner_[g.addr / 8]));
    if (f.reads == 0 || word == 0) link_page = page;

    Stored stored = memory_[addr];
    const Mask &mask = masks_[addr];
    std::array<uint8_t, 32> data{};
    for (int g4 = 0; g4 < 4; ++g4) {
      uint64_t bits = lane_bits(&stored.data[8 * g4]);
      uint8_t check_bits = stored.check[g4];
      for (int bit = 0; bit < 72; ++bit) {
        int k = 72 * g4 + bit;
        if (!(mask[k / 8] >> (k % 8) & 1)) continue;
        if (bit < 64)
          bits ^= uint64_t(1) << bit;
        else
          check_bits ^= uint8_t(1 << (bit - 64));
      }
      Ecc result = decode(bits, check_bits);
      if (result == Ecc::kDouble) ded = true;
      if (result == Ecc::kCorrected) sec = true;
      for (int i = 0; i < 8; ++i) data[8 * g4 + i] = uint8_t(bits >> (8 * i));
    }
    if (ded) sec = false;

    int word_start = word_index * 32;
    int low = std::max(word_start, offset), high = std::min(word_start + 32, offset + length);
    for (int at = low; at < high; ++at) f.decoded.push_back(data[at - word_start]);
    ++f.reads;
    if (ded) f.bad = true;

    int last = offset + length - 1;
    if (word == 7 && (page_index < last / 256 || (page_index == last / 256 && last % 256 == 255))) {
      freed = page;
      if (port.chain.empty() || port.chain.front() != page)
        mismatch("shadow: freed page is not the stop page");
      else
        port.chain.pop_front();
      state_[page] = kPending;
      pending_.push_back({page, index, true});
    }
  }

  int completed = int(f.decoded.size()) == length ? m : int(f.decoded.size()) / 32;
  OutWord out{};
  bool has_out = f.emitted < completed;
  if (has_out) {
    int k = f.emitted;
    out.port = index;
    out.count = std::min(32, length - 32 * k);
    for (int i = 0; i < out.count; ++i) out.data.bytes[i] = f.decoded[32 * k + i];
    out.sof = k == 0;
    out.eof = k == m - 1;
    out.bad = out.eof && f.bad;
    out.len = out.sof ? length : 0;
    ++f.emitted;
    if (out.eof) {
      port.reading = false;
      port.released = (port.released + uint32_t(length)) & 0xFFFFFF;
    }
  }
  if (!read && !has_out) mismatch("shadow: grant with nothing to do");

  // model against shadow
  std::string where = check::format("grant %d port %d", grants, index);
  if (!g.valid) {
    mismatch(where + ": refused with work");
  } else {
    if (g.read != read) mismatch(where + check::format(": read %d, expected %d", g.read, read));
    if (read && g.addr != addr) mismatch(where + check::format(": address %d, expected %d", g.addr, addr));
    if (g.started != started) mismatch(where + check::format(": started %d, expected %d", g.started, started));
    if (started && (g.desc.start_page != f.desc.start_page || g.desc.start_byte != f.desc.start_byte ||
                    g.desc.length != f.desc.length))
      mismatch(where + ": popped descriptor differs");
    if (g.link_page != link_page)
      mismatch(where + check::format(": link page %d, expected %d", g.link_page, link_page));
    if (g.freed_page != freed) mismatch(where + check::format(": freed page %d, expected %d", g.freed_page, freed));
    if (g.sec != sec || g.ded != ded)
      mismatch(where + check::format(": sec %d ded %d, expected %d %d", g.sec, g.ded, sec, ded));
    if (g.has_out != has_out) {
      mismatch(where + check::format(": output %d, expected %d", g.has_out, has_out));
    } else if (has_out) {
      const OutWord &o = g.out;
      if (o.port != out.port || o.count != out.count || o.sof != out.sof || o.eof != out.eof ||
          o.bad != out.bad || o.len != out.len)
        mismatch(where + check::format(": output port %d count %d sof %d eof %d bad %d len %d, expected "
                                       "%d %d %d %d %d %d",
                                       o.port, o.count, o.sof, o.eof, o.bad, o.len, out.port, out.count,
                                       out.sof, out.eof, out.bad, out.len));
      else if (!(o.data == out.data))
        mismatch(where + ": output bytes differ from the shadow");
    }
  }
  if (g.valid && g.has_out) check_output(index, g.out);
  if (g.valid && !g.read) flush_log.push_back(index);
  if (!read) ++flush_grants;
  if (sec) ++sec_grants;
  if (ded) ++ded_grants;
  update_credit();
  compare("grant");
  return has_out;
}

void Bench::drain(int only) {
  while (ok()) {
    std::vector<int> ready;
    for (int p = 0; p < kPorts; ++p)
      if (has_work(p) && (only < 0 || p == only)) ready.push_back(p);
    if (ready.empty()) break;
    grant(ready[random.next() % ready.size()]);
    if (random.chance(30)) push_free();
  }
  push_all_frees();
}

// HOST BYTE STREAMS

void Bench::expect_frame(int port, const Bytes &bytes, bool bad) {
  Expected frame{bytes, bad};
  if (check::planted("stream") && !frame.bytes.empty()) frame.bytes.back() ^= 0x01;
  expected_out_[port].push_back(frame);
}

bool Bench::credit_allows(int port, int length) const {
  uint32_t limit = model_->credit(port).credit_limit;
  return signed24(ports_[port].accepted + uint32_t(length) - limit) <= 0;
}

bool Bench::all_frames_out() const {
  for (int p = 0; p < kPorts; ++p)
    if (!expected_out_[p].empty() || assembling_open_[p]) return false;
  return true;
}

void Bench::check_output(int port, const OutWord &out) {
  std::string where = check::format("port %d output word", port);
  if (out.count < 1 || out.count > 32) {
    mismatch(where + check::format(": count %d", out.count));
    return;
  }
  for (int i = out.count; i < 32; ++i)
    if (out.data.bytes[i] != 0) {
      mismatch(where + ": byte beyond the count is not zero");
      break;
    }
  if (out.sof) {
    if (assembling_open_[port]) mismatch(where + ": sof inside a frame");
    assembling_open_[port] = true;
    assembling_[port].clear();
    if (!expected_out_[port].empty() && out.len != int(expected_out_[port].front().bytes.size()))
      mismatch(where + check::format(": sof length %d, host sent %zu", out.len,
                                     expected_out_[port].front().bytes.size()));
  } else if (!assembling_open_[port]) {
    mismatch(where + ": word outside a frame");
    return;
  }
  assembling_[port].insert(assembling_[port].end(), out.data.bytes.begin(), out.data.bytes.begin() + out.count);
  if (!out.eof) return;

  assembling_open_[port] = false;
  ++frames_out;
  out_log.push_back({port, int(assembling_[port].size())});
  if (out.bad) ++bad_frames;
  if (expected_out_[port].empty()) {
    mismatch(where + ": frame the host did not expect to commit");
    return;
  }
  Expected expected = expected_out_[port].front();
  expected_out_[port].pop_front();
  if (out.bad != expected.bad) mismatch(where + check::format(": bad %d, expected %d", out.bad, expected.bad));
  if (expected.bad) return;  // a double error leaves the data uncorrected
  if (assembling_[port] != expected.bytes) {
    size_t at = 0;
    while (at < assembling_[port].size() && at < expected.bytes.size() &&
           assembling_[port][at] == expected.bytes[at])
      ++at;
    mismatch(where + check::format(": frame of %zu bytes differs from the host's %zu bytes at byte %zu",
                                   assembling_[port].size(), expected.bytes.size(), at));
  }
}

void Bench::final_check() {
  push_all_frees();
  for (int p = 0; p < kPorts; ++p) {
    if (!expected_out_[p].empty())
      mismatch(check::format("port %d: %zu frames the host sent never came out", p, expected_out_[p].size()));
    if (assembling_open_[p]) mismatch(check::format("port %d: frame left open at the output", p));
  }
  for (int page = 0; page < kPages; ++page)
    if (link_[page] >= 0 && model_->link(page) != link_[page]) {
      mismatch(check::format("link table: link[%d] = %d, expected %d", page, model_->link(page), link_[page]));
      break;
    }
  int held_total = 0;
  for (int p = 0; p < kPorts; ++p) held_total += held(p);
  if (held_total + free_pages() + pending_frees() != kPages)
    mismatch(check::format("shadow pages lost: %d held, %d free", held_total, free_pages()));
}

// COMPARISON

void Bench::compare(const char *where) {
  EgressModel &m = *model_;
  std::string at = std::string(where) + ": ";

  for (; !m.writes.empty(); m.writes.pop_front()) {
    const BufWrite &w = m.writes.front();
    for (int g = 0; g < 4; ++g)
      if (encode(lane_bits(&w.data.bytes[8 * g])) != w.check[g]) {
        mismatch(at + check::format("write %d lane %d check %s, H matrix gives %s", w.addr, g,
                                    check::hex(w.check[g]).c_str(),
                                    check::hex(encode(lane_bits(&w.data.bytes[8 * g]))).c_str()));
        break;
      }
    if (writes_.empty()) {
      mismatch(at + check::format("unexpected buffer write at %d", w.addr));
      continue;
    }
    const BufWrite &e = writes_.front();
    if (w.addr != e.addr || !(w.data == e.data) || w.check != e.check) {
      int first = 0;
      while (first < 32 && w.data.bytes[first] == e.data.bytes[first]) ++first;
      mismatch(at + check::format("buffer write at %d, expected at %d, first differing byte %d", w.addr, e.addr,
                                  first));
    }
    writes_.pop_front();
  }
  if (!writes_.empty()) {
    mismatch(at + check::format("missing buffer write at %d (%zu missing)", writes_.front().addr, writes_.size()));
    writes_.clear();
  }

  for (; !m.links.empty(); m.links.pop_front()) {
    const LinkWrite &l = m.links.front();
    link_log.push_back(l);
    if (links_.empty()) {
      mismatch(at + check::format("unexpected link write link[%d] = %d", l.page, l.next));
      continue;
    }
    if (l.page != links_.front().page || l.next != links_.front().next)
      mismatch(at + check::format("link write link[%d] = %d, expected link[%d] = %d", l.page, l.next,
                                  links_.front().page, links_.front().next));
    links_.pop_front();
  }
  if (!links_.empty()) {
    mismatch(at + check::format("missing link write link[%d] = %d", links_.front().page, links_.front().next));
    links_.clear();
  }

  for (int p = 0; p < kPorts; ++p) {
    for (; !m.commits[p].empty(); m.commits[p].pop_front()) {
      const Descriptor &d = m.commits[p].front();
      commit_log.push_back({p, d});
      if (commits_[p].empty()) {
        mismatch(at + check::format("unexpected commit on port %d (page %d byte %d length %d)", p, d.start_page,
                                    d.start_byte, d.length));
        continue;
      }
      const Descriptor &e = commits_[p].front();
      if (d.start_page != e.start_page || d.start_byte != e.start_byte || d.length != e.length)
        mismatch(at + check::format("commit port %d page %d byte %d length %d, expected %d %d %d", p,
                                    d.start_page, d.start_byte, d.length, e.start_page, e.start_byte, e.length));
      commits_[p].pop_front();
    }
    if (!commits_[p].empty()) {
      mismatch(at + check::format("missing commit on port %d", p));
      commits_[p].clear();
    }
  }

  for (; !m.discards.empty(); m.discards.pop_front()) {
    const Discard &d = m.discards.front();
    discard_log.push_back(d);
    if (discards_.empty()) {
      mismatch(at + check::format("unexpected discard port %d cause %d length %d", d.port, d.cause, d.length));
      continue;
    }
    const Discard &e = discards_.front();
    if (d.port != e.port || d.cause != e.cause || d.length != e.length)
      mismatch(at + check::format("discard port %d cause %d length %d, expected %d %d %d", d.port, d.cause,
                                  d.length, e.port, e.cause, e.length));
    discards_.pop_front();
  }
  if (!discards_.empty()) {
    mismatch(at + check::format("missing discard on port %d cause %d", discards_.front().port,
                                discards_.front().cause));
    discards_.clear();
  }

  bool frees_match = m.expected_frees.size() == pending_.size();
  for (size_t i = 0; frees_match && i < pending_.size(); ++i) {
    const FreePush &a = m.expected_frees[i], &b = pending_[i];
    frees_match = a.page == b.page && a.port == b.port && a.from_reader == b.from_reader;
  }
  if (!frees_match) {
    std::string text = at + "expected frees differ, model";
    for (const FreePush &f : m.expected_frees) text += check::format(" %d/%d%s", f.page, f.port, f.from_reader ? "r" : "d");
    text += ", shadow";
    for (const FreePush &f : pending_) text += check::format(" %d/%d%s", f.page, f.port, f.from_reader ? "r" : "d");
    mismatch(text.substr(0, 400));
  }

  for (; !m.violations.empty(); m.violations.pop_front()) {
    if (allowed_violations_ > 0) {
      --allowed_violations_;
      continue;
    }
    mismatch(at + "violation: " + m.violations.front());
  }
  allowed_violations_ = 0;

  int held_total = 0;
  for (int p = 0; p < kPorts; ++p) {
    const PortCredit &c = m.credit(p);
    const Port &e = ports_[p];
    held_total += c.held;
    if (c.accepted != e.accepted || c.released != e.released || c.credit_limit != e.credit_limit)
      mismatch(at + check::format("port %d accepted %u released %u credit limit %u, expected %u %u %u", p,
                                  c.accepted, c.released, c.credit_limit, e.accepted, e.released,
                                  e.credit_limit));
    if (c.limit != e.limit || c.window_limit != e.window_limit || c.effective_limit != effective_limit(p) ||
        c.held != held(p))
      mismatch(at + check::format("port %d limit %d window %d effective %d held %d, expected %d %d %d %d", p,
                                  c.limit, c.window_limit, c.effective_limit, c.held, e.limit, e.window_limit,
                                  effective_limit(p), held(p)));
    if (signed24(c.credit_limit - last_credit_limit_[p]) < 0)
      mismatch(at + check::format("port %d credit limit moved back from %u to %u", p, last_credit_limit_[p],
                                  c.credit_limit));
    last_credit_limit_[p] = c.credit_limit;
    if (m.has_work(p) != has_work(p))
      mismatch(at + check::format("port %d has work %d, expected %d", p, m.has_work(p), has_work(p)));
    if (m.frame_open(p) != e.open)
      mismatch(at + check::format("port %d frame open %d, expected %d", p, m.frame_open(p), e.open));
    if (m.write_page(p) != e.page || m.write_offset(p) != e.offset || m.prefetched_page(p) != e.prefetched)
      mismatch(at + check::format("port %d write pointer %d:%d prefetched %d, expected %d:%d %d", p,
                                  m.write_page(p), m.write_offset(p), m.prefetched_page(p), e.page, e.offset,
                                  e.prefetched));
  }
  if (m.generation() != generation_)
    mismatch(at + check::format("generation %d, expected %d", m.generation(), generation_));
  if (m.free_count() != free_pages())
    mismatch(at + check::format("free pages %d, expected %d", m.free_count(), free_pages()));
  if (m.free_count() + held_total + int(m.expected_frees.size()) != kPages)
    mismatch(at + check::format("pages lost: %d free, %d held, %zu returning", m.free_count(), held_total,
                                m.expected_frees.size()));
}

}  // namespace reference
