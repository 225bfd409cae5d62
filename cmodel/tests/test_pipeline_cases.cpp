#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>

#include "check.h"
#include "reference.h"

using namespace reference;
using namespace hnic;

namespace {

struct Line {
  int number;
  std::vector<std::string> words;
};

struct Case {
  std::string name;
  std::vector<Line> lines;
};

std::string cases_path(const char *name) {
  const char *directory = std::getenv("HNIC_CASES_DIR");
  return std::string(directory ? directory : "tests/cases") + "/" + name;
}

bool number(const std::string &text, int &value) {
  char *end = nullptr;
  long parsed = std::strtol(text.c_str(), &end, 10);
  if (text.empty() || *end != '\0') return false;
  value = int(parsed);
  return true;
}

// Runs one directed case on a fresh model. One entry is one cycle, and a
// port made continuous is granted once in every cycle in which it has work.
class Runner {
 public:
  Runner(const Case &c, uint64_t seed, const std::map<std::string, int> &variables)
      : case_(c), bench_(seed), variables_(variables) {}

  void run() {
    for (const Line &line : case_.lines) {
      if (!bench_.ok()) return;
      if (!step(line)) fail(line, "does not parse");
    }
    drain();
    bench_.final_check();
    for (const Line &line : expectations_) match(line);
  }

 private:
  void fail(const Line &line, const std::string &what) {
    std::string text;
    for (const std::string &word : line.words) text += " " + word;
    check::fail(check::format("%s line %d%s: %s", case_.name.c_str(), line.number, text.c_str(), what.c_str()));
  }

  bool value(const std::string &text, int &result) {
    auto found = variables_.find(text);
    if (found != variables_.end()) {
      result = found->second;
      return true;
    }
    return number(text, result);
  }

  void cycle() {
    if (continuous_ >= 0 && bench_.has_work(continuous_)) bench_.grant(continuous_);
    bench_.push_frees_in_order();
  }

  void send(int port, const Bytes &bytes, bool first, bool last, int status, int declared) {
    if (first) frame_[port].clear();
    frame_[port].insert(frame_[port].end(), bytes.begin(), bytes.end());
    for (int done = 0; done < int(bytes.size());) {
      SegEntry e;
      e.port = port;
      e.count = std::min(18, int(bytes.size()) - done);
      e.sos = done == 0;
      e.eos = done + e.count == int(bytes.size());
      e.first = first;
      e.last = last;
      e.frame_len = e.sos && first ? declared : 0;
      e.status = e.eos ? status : kSegOk;
      std::copy(bytes.begin() + done, bytes.begin() + done + e.count, e.data.begin());
      done += e.count;
      cycle();
      int commits = bench_.commits;
      bench_.entry(e);
      if (bench_.commits != commits) bench_.expect_frame(port, frame_[port]);
    }
  }

  void drain() {
    while (bench_.ok()) {
      bool any = false;
      for (int p = 0; p < kPorts; ++p)
        if (bench_.has_work(p)) {
          bench_.grant(p);
          any = true;
        }
      bench_.push_frees_in_order();
      if (!any) break;
    }
  }

  bool step(const Line &line) {
    if (line.words[0] == "seg" && line.words.size() >= 5 && line.words[4] == "more" &&
        (line.words.size() == 5 || (line.words[5] != "ok" && line.words[5] != "crc"))) {
      // a segment that is not the last carries no status
      std::vector<std::string> words = line.words;
      words.insert(words.begin() + 5, "ok");
      return step({line.number, words});
    }
    const std::vector<std::string> &w = line.words;
    int port = 0, length = 0, count = 0;
    if (w[0] == "seg" && (w.size() == 6 || w.size() == 7) && value(w[1], port) && port >= 0 && port < kPorts &&
        (w[2] == "first" || w[2] == "cont") && value(w[3], length) && length >= 1 && length <= 256 &&
        (w[4] == "last" || w[4] == "more")) {
      int status = -1, declared = 0;
      if (w[5] == "ok") status = kSegOk;
      if (w[5] == "crc") status = kSegCrcErr;
      if (status < 0) return false;
      if (w.size() == 7) {
        if (w[6].compare(0, 6, "frame=") != 0 || !value(w[6].substr(6), declared)) return false;
      }
      if ((w[2] == "first") != (w.size() == 7)) return false;
      send(port, random_bytes(bench_.random, length), w[2] == "first", w[4] == "last", status, declared);
      return true;
    }
    if (w[0] == "frame" && w.size() == 4 && value(w[1], port) && port >= 0 && port < kPorts && value(w[2], length) &&
        length > 0 && w[3] == "ok") {
      for (int done = 0; done < length; done += 256) {
        int size = std::min(256, length - done);
        send(port, random_bytes(bench_.random, size), done == 0, done + size == length, kSegOk, length);
      }
      return true;
    }
    if (w[0] == "idle" && w.size() == 2 && value(w[1], count) && count >= 0) {
      for (int i = 0; i < count; ++i) cycle();
      return true;
    }
    if (w[0] == "grant" && w.size() == 3 && value(w[1], port) && port >= 0 && port < kPorts && w[2] == "continuous") {
      continuous_ = port;
      return true;
    }
    if (w[0] == "drain" && w.size() == 1) {
      drain();
      return true;
    }
    if (w[0] == "sweep" && w.size() == 4) return true;
    if (w[0] == "limit" && w.size() == 3 && value(w[1], port) && port >= 0 && port < kPorts && value(w[2], count)) {
      // The limit must hold from the reset, as in the pipeline model. A
      // write after the reset keeps the credit already given, and with it
      // an effective limit of 112 pages.
      if (!bench_.write_limit(port, count)) fail(line, "limit write refused");
      bench_.reset();
      return true;
    }
    if (w[0] == "expect" && w.size() == 4 && w[1] == "held" && value(w[2], port) && port >= 0 && port < kPorts &&
        value(w[3], count)) {
      int held = bench_.model().credit(port).held;
      if (held != count) fail(line, check::format("held is %d", held));
      return true;
    }
    if (w[0] == "expect" && w.size() >= 2) {
      static const std::map<std::string, size_t> sizes = {{"desc", 6},    {"link", 4},      {"free", 4},
                                                          {"nofree", 3},  {"nodiscard", 2}, {"discard", 4},
                                                          {"out", 4},     {"flush", 3}};
      auto found = sizes.find(w[1]);
      if (found == sizes.end() || found->second != w.size()) return false;
      for (size_t i = 2; i < w.size(); ++i) {
        int unused;
        bool word = w[i] == "reader" || w[i] == "discard" || w[i] == "crc" || w[i] == "quota" || w[i] == "len" ||
                    w[i] == "link";
        if (!word && !value(w[i], unused)) return false;
      }
      expectations_.push_back(line);
      return true;
    }
    return false;
  }

  // Expectations of one kind match that kind's events in order, with other
  // events allowed between them.
  void match(const Line &line) {
    const std::vector<std::string> &w = line.words;
    const std::string &kind = w[1];
    size_t &from = position_[kind];
    auto integer = [&](size_t i) {
      int result = 0;
      value(w[i], result);
      return check::planted("case") && kind == "link" && i == 3 ? result + 1 : result;
    };
    auto search = [&](size_t size, auto &&equal) {
      for (size_t i = from; i < size; ++i)
        if (equal(i)) {
          from = i + 1;
          return true;
        }
      fail(line, "no such event");
      return false;
    };

    if (kind == "desc") {
      search(bench_.commit_log.size(), [&](size_t i) {
        const auto &c = bench_.commit_log[i];
        return c.first == integer(2) && c.second.start_page == integer(3) && c.second.start_byte == integer(4) &&
               c.second.length == integer(5);
      });
    } else if (kind == "link") {
      search(bench_.link_log.size(),
             [&](size_t i) { return bench_.link_log[i].page == integer(2) && bench_.link_log[i].next == integer(3); });
    } else if (kind == "free") {
      search(bench_.free_log.size(), [&](size_t i) {
        return bench_.free_log[i].page == integer(2) && bench_.free_log[i].from_reader == (w[3] == "reader");
      });
    } else if (kind == "discard") {
      static const std::map<std::string, int> causes = {
          {"crc", kDiscCrc}, {"len", kDiscLen}, {"link", kDiscLink}, {"quota", kDiscQuota},
          {"overflow", kDiscOverflow}};
      auto cause = causes.find(w[3]);
      if (cause == causes.end()) {
        fail(line, "unknown cause");
        return;
      }
      search(bench_.discard_log.size(), [&](size_t i) {
        return bench_.discard_log[i].port == integer(2) && bench_.discard_log[i].cause == cause->second;
      });
    } else if (kind == "out") {
      search(bench_.out_log.size(),
             [&](size_t i) { return bench_.out_log[i].first == integer(2) && bench_.out_log[i].second == integer(3); });
    } else if (kind == "flush") {
      search(bench_.flush_log.size(), [&](size_t i) { return bench_.flush_log[i] == integer(2); });
    } else if (kind == "nofree") {
      for (const FreePush &f : bench_.free_log)
        if (!f.from_reader) {
          fail(line, check::format("page %d returned by a discard", f.page));
          break;
        }
    } else if (kind == "nodiscard") {
      if (!bench_.discard_log.empty()) fail(line, check::format("%zu discards", bench_.discard_log.size()));
    }
  }

  const Case &case_;
  Bench bench_;
  std::map<std::string, int> variables_;
  int continuous_ = -1;
  Bytes frame_[kPorts];
  std::vector<Line> expectations_;
  std::map<std::string, size_t> position_;
};

void run_case(const Case &c, uint64_t seed) {
  check::note(check::format("seed %llu", static_cast<unsigned long long>(seed)));
  std::string name;
  int from = 0, to = 0;
  for (const Line &line : c.lines)
    if (line.words[0] == "sweep" && line.words.size() == 4 && number(line.words[2], from) &&
        number(line.words[3], to))
      name = line.words[1];
  if (name.empty()) from = to = 0;
  for (int v = from; v <= to && !check::failing(); ++v) {
    std::map<std::string, int> variables;
    if (!name.empty()) variables[name] = v;
    Runner runner(c, seed + uint64_t(v), variables);
    runner.run();
    if (check::failing() && !name.empty()) check::note(check::format("failed with %s = %d", name.c_str(), v));
  }
  if (!name.empty()) check::note(check::format("%s swept from %d to %d", name.c_str(), from, to));
}

// One test per case of the file, registered when the program starts. A
// missing or malformed file registers one failing test instead.
struct Load {
  Load() {
    std::string path = cases_path("pipeline_cases.txt");
    std::ifstream file(path);
    if (!file) {
      check::Register("cases_pipeline", [path]() { check::fail("cannot open " + path); });
      return;
    }
    std::vector<Case> cases;
    std::vector<std::string> errors;
    bool inside = false;
    std::string text;
    for (int number = 1; std::getline(file, text); ++number) {
      std::istringstream stream(text);
      std::vector<std::string> words;
      for (std::string word; stream >> word;) words.push_back(word);
      if (words.empty() || words[0][0] == '#') continue;
      if (words[0] == "case" && words.size() == 2 && !inside) {
        cases.push_back({words[1], {}});
        inside = true;
      } else if (words[0] == "end" && words.size() == 1 && inside) {
        inside = false;
      } else if (inside) {
        cases.back().lines.push_back({number, words});
      } else {
        errors.push_back(check::format("line %d outside a case: %s", number, text.c_str()));
      }
    }
    if (inside) errors.push_back("last case has no end");
    if (cases.empty()) errors.push_back("no cases");
    if (!errors.empty()) {
      check::Register("cases_pipeline", [path, errors]() {
        for (const std::string &error : errors) check::fail(path + ": " + error);
      });
      return;
    }
    uint64_t seed = 200;
    for (const Case &c : cases) {
      check::Register("pipeline_case_" + c.name, [c, seed]() { run_case(c, seed); });
      seed += 100;
    }
  }
} load;

}  // namespace
