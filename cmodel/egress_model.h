// Transaction-level model of the packer, queue manager and reader.
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <string>
#include <vector>

namespace hnic {

constexpr int kPorts = 8;
constexpr int kWordBytes = 32;
constexpr int kPageBytes = 256;
constexpr int kPages = 896;
constexpr int kWords = 7168;
constexpr int kRingDepth = 1024;
constexpr int kLimitDefault = 112;
constexpr int kLimitMin = 38;
constexpr int kLimitMax = 240;

// Segment status and abort cause, as in hnic_pkg
constexpr int kSegOk = 0, kSegCrcErr = 1, kSegLenErr = 2, kSegOverflow = 3;
constexpr int kAbortLink = 0, kAbortLen = 1, kAbortOverflow = 2;
constexpr int kDiscCrc = 0, kDiscLen = 1, kDiscLink = 2, kDiscQuota = 3, kDiscOverflow = 4;

// SECDED per 64 bits, H matrix as in the specification
uint8_t secded_check(uint64_t data);
uint8_t secded_column(int bit);
enum class EccResult { kClean, kCorrected, kDouble };
EccResult secded_decode(uint64_t &data, uint8_t check);

struct Word {
  std::array<uint8_t, kWordBytes> bytes{};
  bool operator==(const Word &o) const { return bytes == o.bytes; }
};

// One segment FIFO entry, as seg_entry_t
struct SegEntry {
  bool abort = false;
  int port = 0;
  bool sos = false, eos = false, first = false, last = false;
  int frame_len = 0;
  int count = 0;                 // 1 to 18
  int status = 0;                // SEG_OK, SEG_CRC_ERR, SEG_LEN_ERR, SEG_OVERFLOW
  uint8_t abort_mask = 0;
  int abort_cause = 0;
  std::array<uint8_t, 18> data{};
};

struct BufWrite {
  int addr;
  Word data;
  std::array<uint8_t, 4> check;  // per 64-bit lane
};

struct Descriptor {
  int start_page, start_byte, length;
};

struct LinkWrite {
  int page, next;
};

struct Discard {
  int port, cause, length;
};

struct FreePush {
  int page, port;
  bool from_reader;
};

struct OutWord {
  int port;
  Word data;                     // bytes beyond count are zero
  int count;                     // 1 to 32
  bool sof, eof, bad;
  int len;                       // frame length, on sof
};

struct GrantResult {
  bool valid = false;            // false if the port had no work
  bool read = false;             // false for a flush grant
  int addr = -1;
  bool started = false;          // popped a descriptor
  Descriptor desc{};
  int link_page = -1;            // link read issued, -1 if none
  int freed_page = -1;
  bool has_out = false;
  OutWord out{};
  bool sec = false, ded = false;
};

struct PortCredit {
  uint32_t accepted = 0;         // modulo 2^24
  uint32_t released = 0;
  uint32_t credit_limit = 0;
  int limit = kLimitDefault;     // register value
  int window_limit = kLimitDefault;  // limit the credit window is built on
  int effective_limit = kLimitDefault;  // pages the port may hold
  int held = 2;
};

class EgressModel {
 public:
  EgressModel();
  EgressModel(const EgressModel &) = delete;
  EgressModel &operator=(const EgressModel &) = delete;

  // Core reset: free FIFO 0..895, initial pages, empty rings, counters at
  // zero. Page limits, buffer contents and RAM error masks are kept.
  void reset();

  // register write of a page limit, returns false if refused
  bool write_limit(int port, int pages);

  // one entry taken by the packer, in order
  void packer_entry(const SegEntry &e);

  // the forward link clock was lost (core-side alarm)
  void link_lost();

  // one grant of the reader, in order
  GrantResult reader_grant(int port);

  // a push into the free FIFO as seen in the RTL; checked against the
  // pages the model expects to be returned, and appended to its free list
  bool free_push(int page, std::string *why = nullptr);

  // persistent error mask on a stored word, 288 bits as 36 bytes
  void set_ram_error(int addr, const std::array<uint8_t, 36> &mask);

  // predicted events, oldest first, popped by the caller
  std::deque<BufWrite> writes;
  std::deque<LinkWrite> links;
  std::deque<Descriptor> commits[kPorts];
  std::deque<Discard> discards;
  std::deque<FreePush> expected_frees;  // returned pages not yet matched

  // inputs the model could not place, oldest first, popped by the caller
  std::deque<std::string> violations;

  bool has_work(int port) const;        // frame in progress or committed
  const PortCredit &credit(int port) const;
  int generation() const;
  int free_count() const;
  int write_page(int port) const;
  int write_offset(int port) const;
  int prefetched_page(int port) const;
  bool frame_open(int port) const;      // packer has an open frame
  int link(int page) const;             // link table as the model sees it

 private:
  struct Impl;
  std::shared_ptr<Impl> impl_;
};

}  // namespace hnic
