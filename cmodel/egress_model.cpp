#include "egress_model.h"

#include <algorithm>
#include <cstring>

namespace hnic {

// SECDED TABLES

namespace {

struct EccTables {
  uint8_t column[64];
  uint8_t byte_check[8][256];  // check bits of one data byte in lane position
  int8_t syndrome_bit[256];    // data bit for a syndrome, -1 if none

  EccTables() {
    // Lexicographic order of subsets is not numeric order, so the subsets
    // are enumerated as sorted index tuples.
    int j = 0;
    for (int a = 0; a < 8; ++a)
      for (int b = a + 1; b < 8; ++b)
        for (int c = b + 1; c < 8; ++c)
          column[j++] = uint8_t((1 << a) | (1 << b) | (1 << c));
    for (int a = 0; a < 8 && j < 64; ++a)
      for (int b = a + 1; b < 8 && j < 64; ++b)
        for (int c = b + 1; c < 8 && j < 64; ++c)
          for (int d = c + 1; d < 8 && j < 64; ++d)
            for (int e = d + 1; e < 8 && j < 64; ++e)
              column[j++] = uint8_t((1 << a) | (1 << b) | (1 << c) | (1 << d) | (1 << e));

    for (int position = 0; position < 8; ++position)
      for (int value = 0; value < 256; ++value) {
        uint8_t check = 0;
        for (int bit = 0; bit < 8; ++bit)
          if (value >> bit & 1) check ^= column[position * 8 + bit];
        byte_check[position][value] = check;
      }

    std::fill(std::begin(syndrome_bit), std::end(syndrome_bit), int8_t(-1));
    for (int bit = 0; bit < 64; ++bit) syndrome_bit[column[bit]] = int8_t(bit);
  }
};

const EccTables &ecc() {
  static const EccTables tables;
  return tables;
}

constexpr uint32_t kCreditMask = 0xFFFFFF;

// signed difference of two 24-bit counters
int32_t diff24(uint32_t a, uint32_t b) {
  int32_t d = int32_t((a - b) & kCreditMask);
  return d >= 0x800000 ? d - 0x1000000 : d;
}

}  // namespace

uint8_t secded_column(int bit) { return ecc().column[bit & 63]; }

uint8_t secded_check(uint64_t data) {
  const EccTables &t = ecc();
  uint8_t check = 0;
  for (int position = 0; position < 8; ++position)
    check ^= t.byte_check[position][(data >> (8 * position)) & 0xFF];
  return check;
}

EccResult secded_decode(uint64_t &data, uint8_t check) {
  uint8_t syndrome = check ^ secded_check(data);
  if (syndrome == 0) return EccResult::kClean;
  int bit = ecc().syndrome_bit[syndrome];
  if (bit >= 0) {
    data ^= uint64_t(1) << bit;
    return EccResult::kCorrected;
  }
  if ((syndrome & (syndrome - 1)) == 0) return EccResult::kCorrected;
  return EccResult::kDouble;
}

// MODEL STATE

struct EgressModel::Impl {
  struct Stored {
    Word data;
    std::array<uint8_t, 4> check{};
  };

  struct Writer {
    int page = 0, offset = 0;  // write pointer
    int prefetched = 0;
    Word tail;                 // bytes below offset % 32 are valid

    bool open = false;
    bool dropping = false;     // rest of a discarded frame, up to its last segment
    int start_page = 0, start_offset = 0, start_prefetched = 0;
    int declared = 0, received = 0;
    Word start_tail;
    std::vector<int> taken;    // pages taken after the start prefetched page
  };

  struct Reader {
    bool busy = false;
    Descriptor desc{};
    int shift = 0;             // start byte within its word
    int inputs = 0, outputs = 0;
    int reads = 0, emitted = 0;
    int page = 0, word = 0;    // next read
    int next_page = -1;
    bool first_in_page = true;
    bool bad = false;
    Word input[2];             // last two words read, by index parity
  };

  EgressModel &owner;
  std::vector<Stored> memory;
  std::vector<std::array<uint8_t, 36>> error_mask;
  std::vector<uint8_t> has_error;
  std::vector<int> link_table;

  std::deque<int> free_list;   // 0..895 then every push, in order

  Writer writer[kPorts];
  Reader reader[kPorts];
  std::deque<Descriptor> ring[kPorts];
  PortCredit credit[kPorts];
  int generation = 0;
  bool raise_pending = false;

  explicit Impl(EgressModel &m)
      : owner(m), memory(kWords), error_mask(kWords), has_error(kWords, 0),
        link_table(kPages, -1) {}

  void violation(const std::string &text) { owner.violations.push_back(text); }

  // BUFFER

  void buffer_write(int addr, const Word &data) {
    Stored &s = memory[addr];
    s.data = data;
    for (int lane = 0; lane < 4; ++lane) {
      uint64_t bits;
      std::memcpy(&bits, &data.bytes[8 * lane], 8);
      s.check[lane] = secded_check(bits);
    }
    owner.writes.push_back(BufWrite{addr, data, s.check});
  }

  // A word with a double error counts as DED only, even if another lane
  // was corrected.
  Word buffer_read(int addr, bool &sec, bool &ded) {
    const Stored &s = memory[addr];
    Word out = s.data;
    std::array<uint8_t, 4> check = s.check;
    if (has_error[addr]) {
      const auto &mask = error_mask[addr];
      for (int lane = 0; lane < 4; ++lane) {
        for (int k = 0; k < 8; ++k) out.bytes[8 * lane + k] ^= mask[9 * lane + k];
        check[lane] ^= mask[9 * lane + 8];
      }
    }
    sec = ded = false;
    for (int lane = 0; lane < 4; ++lane) {
      uint64_t bits;
      std::memcpy(&bits, &out.bytes[8 * lane], 8);
      EccResult r = secded_decode(bits, check[lane]);
      if (r == EccResult::kCorrected) sec = true;
      if (r == EccResult::kDouble) ded = true;
      std::memcpy(&out.bytes[8 * lane], &bits, 8);
    }
    if (ded) sec = false;
    return out;
  }

  // CREDIT

  int credited_pages(int port) const {
    const PortCredit &c = credit[port];
    int32_t outstanding = std::max<int32_t>(0, diff24(c.credit_limit, c.released));
    return 2 + (outstanding + kPageBytes - 1) / kPageBytes;
  }

  void update_credit() {
    for (int port = 0; port < kPorts; ++port) refresh(port);
    if (!raise_pending) return;

    // A raise waits until every port's pages, counted at the largest of
    // its effective limit and held pages, fit in the buffer.
    raise_pending = false;
    for (int port = 0; port < kPorts; ++port) {
      PortCredit &c = credit[port];
      if (c.limit <= c.window_limit) continue;
      int sum = 0;
      for (int q = 0; q < kPorts; ++q) {
        int pages = std::max(credit[q].effective_limit, credit[q].held);
        if (q == port) pages = std::max(pages, c.limit);
        sum += pages;
      }
      if (sum <= kPages) {
        c.window_limit = c.limit;
        refresh(port);
      } else {
        raise_pending = true;
      }
    }
  }

  void refresh(int port) {
    PortCredit &c = credit[port];
    uint32_t target = (c.released + uint32_t(c.window_limit - 2) * kPageBytes) & kCreditMask;
    if (diff24(target, c.credit_limit) > 0) c.credit_limit = target;
    c.effective_limit = credited_pages(port);
  }

  void release(int port, int length) {
    PortCredit &c = credit[port];
    c.released = (c.released + uint32_t(length)) & kCreditMask;
    update_credit();
  }

  // PACKER

  void reset() {
    owner.writes.clear();
    owner.links.clear();
    for (auto &q : owner.commits) q.clear();
    owner.discards.clear();
    owner.expected_frees.clear();
    owner.violations.clear();

    std::fill(link_table.begin(), link_table.end(), -1);
    free_list.clear();
    for (int page = 0; page < kPages; ++page) free_list.push_back(page);
    generation = 0;
    raise_pending = false;

    for (int port = 0; port < kPorts; ++port) {
      writer[port] = Writer();
      reader[port] = Reader();
      ring[port].clear();
      // The page limits are register state and survive a core reset.
      int limit = credit[port].limit;
      credit[port] = PortCredit();
      credit[port].limit = credit[port].window_limit = limit;
      credit[port].credit_limit = uint32_t(limit - 2) * kPageBytes;
      credit[port].effective_limit = limit;
    }
    for (int port = 0; port < kPorts; ++port) {
      Writer &w = writer[port];
      w.page = take_free();
      w.prefetched = take_free();
      w.offset = 0;
      write_link(w.page, w.prefetched);
    }
  }

  int take_free() {
    int page = free_list.front();
    free_list.pop_front();
    return page;
  }

  void write_link(int page, int next) {
    link_table[page] = next;
    owner.links.push_back(LinkWrite{page, next});
  }

  // takes a new prefetched page as the write pointer enters the old one
  bool enter_page(int port) {
    Writer &w = writer[port];
    PortCredit &c = credit[port];
    if (c.held >= c.effective_limit || free_list.empty()) return false;
    int page = take_free();
    w.page = w.prefetched;
    w.offset = 0;
    w.prefetched = page;
    if (w.open) w.taken.push_back(page);
    ++c.held;
    write_link(w.page, page);
    return true;
  }

  // appends bytes at the write pointer, false on a quota overrun
  bool append(int port, const uint8_t *data, int count) {
    Writer &w = writer[port];
    while (count > 0) {
      int fill = w.offset % kWordBytes;
      int chunk = std::min(count, kWordBytes - fill);
      std::memcpy(&w.tail.bytes[fill], data, chunk);
      data += chunk;
      count -= chunk;
      w.offset += chunk;
      if (fill + chunk == kWordBytes) {
        buffer_write(w.page * 8 + (w.offset - 1) / kWordBytes, w.tail);
        w.tail = Word();
        if (w.offset == kPageBytes && !enter_page(port)) return false;
      }
    }
    return true;
  }

  void discard(int port, int cause) {
    Writer &w = writer[port];
    PortCredit &c = credit[port];
    w.page = w.start_page;
    w.offset = w.start_offset;
    w.prefetched = w.start_prefetched;
    w.tail = w.start_tail;
    for (int page : w.taken) owner.expected_frees.push_back(FreePush{page, port, false});
    c.held -= int(w.taken.size());
    w.taken.clear();
    w.open = false;
    owner.discards.push_back(Discard{port, cause, w.declared});
    release(port, w.declared);
  }

  void commit(int port) {
    Writer &w = writer[port];
    int fill = w.offset % kWordBytes;
    if (fill != 0) buffer_write(w.page * 8 + w.offset / kWordBytes, w.tail);
    Descriptor d{w.start_page, w.start_offset, w.declared};
    if (ring[port].size() >= size_t(kRingDepth))
      violation("descriptor ring of port " + std::to_string(port) + " full at commit");
    ring[port].push_back(d);
    owner.commits[port].push_back(d);
    w.taken.clear();
    w.open = false;
  }

  void start_frame(int port, int length) {
    Writer &w = writer[port];
    w.open = true;
    w.start_page = w.page;
    w.start_offset = w.offset;
    w.start_prefetched = w.prefetched;
    w.start_tail = w.tail;
    w.declared = length;
    w.received = 0;
    w.taken.clear();
    PortCredit &c = credit[port];
    c.accepted = (c.accepted + uint32_t(length)) & kCreditMask;
  }

  void abort_entry(const SegEntry &e) {
    int cause = kDiscLink;
    if (e.abort_cause == kAbortLen) {
      cause = kDiscLen;
    } else if (e.abort_cause == kAbortOverflow) {
      cause = kDiscOverflow;
    } else if (e.abort_cause != kAbortLink) {
      violation("abort cause " + std::to_string(e.abort_cause) + " taken as link loss");
    }
    for (int port = 0; port < kPorts; ++port) {
      if (!(e.abort_mask >> port & 1)) continue;
      if (writer[port].open) discard(port, cause);
      writer[port].dropping = false;
    }
    if (cause == kDiscLink) generation = (generation + 1) & 15;
  }

  // A discard inside a frame drops its remaining segments.
  void discard_in_frame(int port, int cause, const SegEntry &e) {
    discard(port, cause);
    writer[port].dropping = !(e.eos && e.last);
  }

  void data_entry(const SegEntry &e) {
    int port = e.port & 7;
    Writer &w = writer[port];
    if (e.count < 1 || e.count > 18) {
      violation("entry for port " + std::to_string(port) + " with count " +
                std::to_string(e.count) + " dropped");
      return;
    }

    // FRAME START AND STRAY SEGMENTS
    if (e.sos && e.first) {
      if (w.open) discard(port, kDiscLen);
      w.dropping = false;
      start_frame(port, e.frame_len);
    } else if (e.sos && !w.open && !w.dropping) {
      owner.discards.push_back(Discard{port, kDiscLen, 0});
      w.dropping = true;
    }
    if (w.dropping) {
      if (e.eos && e.last) w.dropping = false;
      return;
    }
    if (!w.open) return;

    // MERGE
    // Bytes past the declared length are never stored.
    if (w.received + e.count > w.declared) {
      discard_in_frame(port, kDiscLen, e);
      return;
    }
    w.received += e.count;
    if (!append(port, e.data.data(), e.count)) {
      discard_in_frame(port, kDiscQuota, e);
      return;
    }

    // SEGMENT END
    if (!e.eos) return;
    if (e.status != kSegOk) {
      static const int cause_of[4] = {kDiscCrc, kDiscCrc, kDiscLen, kDiscOverflow};
      discard_in_frame(port, cause_of[e.status & 3], e);
    } else if (e.last) {
      if (w.received != w.declared)
        discard(port, kDiscLen);
      else
        commit(port);
    }
  }

  // READER

  GrantResult grant(int port) {
    GrantResult g;
    Reader &r = reader[port];
    if (!r.busy && ring[port].empty()) {
      violation("grant to port " + std::to_string(port) + " with no work");
      return g;
    }
    g.valid = true;

    if (!r.busy) {
      Descriptor d = ring[port].front();
      ring[port].pop_front();
      r = Reader();
      r.busy = true;
      r.desc = d;
      r.shift = d.start_byte % kWordBytes;
      r.inputs = (r.shift + d.length + kWordBytes - 1) / kWordBytes;
      r.outputs = (d.length + kWordBytes - 1) / kWordBytes;
      r.page = d.start_page;
      r.word = d.start_byte / kWordBytes;
      r.first_in_page = true;
      g.started = true;
      g.desc = d;
    }

    int length = r.desc.length;
    if (r.reads < r.inputs) {
      int index = r.reads;
      g.read = true;
      g.addr = r.page * 8 + r.word;
      if (r.first_in_page) {
        g.link_page = r.page;
        r.next_page = link_table[r.page];
        r.first_in_page = false;
      }
      bool sec, ded;
      r.input[index & 1] = buffer_read(g.addr, sec, ded);
      g.sec = sec;
      g.ded = ded;
      if (ded) r.bad = true;
      ++r.reads;

      int consumed = kWordBytes * r.reads - r.shift;
      if (r.word == 7 && consumed <= length) {
        g.freed_page = r.page;
        --credit[port].held;
        owner.expected_frees.push_back(FreePush{r.page, port, true});
      }
      if (++r.word == 8 && r.reads < r.inputs) {
        if (r.next_page < 0 || r.next_page >= kPages) {
          violation("reader followed an unwritten link");
          r.next_page = 0;
        }
        r.page = r.next_page;
        r.word = 0;
        r.first_in_page = true;
      }
    }

    int read_bytes = std::min(kWordBytes * r.reads - r.shift, length);
    int complete = read_bytes >= length ? r.outputs : read_bytes / kWordBytes;
    if (r.emitted < complete) {
      int k = r.emitted++;
      OutWord &o = g.out;
      g.has_out = true;
      o.port = port;
      o.count = std::min(kWordBytes, length - kWordBytes * k);
      o.sof = k == 0;
      o.eof = k == r.outputs - 1;
      o.bad = o.eof && r.bad;
      o.len = o.sof ? length : 0;
      int head = std::min(o.count, kWordBytes - r.shift);
      std::memcpy(&o.data.bytes[0], &r.input[k & 1].bytes[r.shift], head);
      if (o.count > head)
        std::memcpy(&o.data.bytes[head], &r.input[(k + 1) & 1].bytes[0], o.count - head);
      if (o.eof) {
        r.busy = false;
        release(port, length);
        return g;
      }
    }
    if (g.freed_page >= 0) update_credit();
    return g;
  }
};

// PUBLIC INTERFACE

EgressModel::EgressModel() : impl_(std::make_shared<Impl>(*this)) { impl_->reset(); }

void EgressModel::reset() { impl_->reset(); }

bool EgressModel::write_limit(int port, int pages) {
  if (port < 0 || port >= kPorts || pages < kLimitMin || pages > kLimitMax) return false;
  int sum = pages;
  for (int q = 0; q < kPorts; ++q)
    if (q != port) sum += impl_->credit[q].limit;
  if (sum > kPages) return false;

  PortCredit &c = impl_->credit[port];
  c.limit = pages;
  if (pages < c.window_limit) c.window_limit = pages;
  if (pages > c.window_limit) impl_->raise_pending = true;
  impl_->update_credit();
  return true;
}

void EgressModel::packer_entry(const SegEntry &e) {
  if (e.abort)
    impl_->abort_entry(e);
  else
    impl_->data_entry(e);
}

void EgressModel::link_lost() {
  for (int port = 0; port < kPorts; ++port) {
    if (impl_->writer[port].open) impl_->discard(port, kDiscLink);
    impl_->writer[port].dropping = false;
  }
  impl_->generation = (impl_->generation + 1) & 15;
}

GrantResult EgressModel::reader_grant(int port) { return impl_->grant(port & 7); }

bool EgressModel::free_push(int page, std::string *why) {
  // Reader frees keep grant order and each port's discard frees keep chain
  // order, so only the head of each of those sequences can match.
  bool seen_reader = false;
  uint8_t seen_port = 0;
  for (auto it = expected_frees.begin(); it != expected_frees.end(); ++it) {
    bool head;
    if (it->from_reader) {
      head = !seen_reader;
      seen_reader = true;
    } else {
      head = !(seen_port >> it->port & 1);
      seen_port |= uint8_t(1 << it->port);
    }
    if (head && it->page == page) {
      expected_frees.erase(it);
      impl_->free_list.push_back(page);
      return true;
    }
  }
  if (why) {
    std::string heads;
    seen_reader = false;
    seen_port = 0;
    for (const FreePush &f : expected_frees) {
      bool head = f.from_reader ? !seen_reader : !(seen_port >> f.port & 1);
      if (f.from_reader) seen_reader = true; else seen_port |= uint8_t(1 << f.port);
      if (head) heads += " " + std::to_string(f.page);
    }
    *why = "free push of page " + std::to_string(page) + " not expected, heads:" +
           (heads.empty() ? std::string(" none") : heads);
  }
  return false;
}

void EgressModel::set_ram_error(int addr, const std::array<uint8_t, 36> &mask) {
  if (addr < 0 || addr >= kWords) return;
  impl_->error_mask[addr] = mask;
  impl_->has_error[addr] = 0;
  for (uint8_t b : mask)
    if (b) impl_->has_error[addr] = 1;
}

bool EgressModel::has_work(int port) const {
  return impl_->reader[port].busy || !impl_->ring[port].empty();
}

const PortCredit &EgressModel::credit(int port) const { return impl_->credit[port]; }
int EgressModel::generation() const { return impl_->generation; }
int EgressModel::free_count() const { return int(impl_->free_list.size()); }
int EgressModel::write_page(int port) const { return impl_->writer[port].page; }
int EgressModel::write_offset(int port) const { return impl_->writer[port].offset; }
int EgressModel::prefetched_page(int port) const { return impl_->writer[port].prefetched; }
bool EgressModel::frame_open(int port) const { return impl_->writer[port].open; }
int EgressModel::link(int page) const { return impl_->link_table[page]; }

}  // namespace hnic
