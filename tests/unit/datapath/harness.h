#pragma once
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

// Reads one vector line into numbers; skips comments. Returns false at the end.
inline bool next_vector(FILE *file, std::vector<uint64_t> &fields) {
  static char line[8192];
  while (std::fgets(line, sizeof line, file)) {
    if (line[0] == '#') continue;
    fields.clear();
    char *cursor = line;
    while (*cursor) {
      char *end;
      uint64_t value = std::strtoull(cursor, &end, 16);
      if (end == cursor) break;
      fields.push_back(value);
      cursor = end;
    }
    if (!fields.empty()) return true;
  }
  return false;
}

struct Tally {
  long edges = 0;
  long misses = 0;
  void check(const char *file, const char *name, uint64_t got, uint64_t expected) {
    if (got != expected) {
      if (misses < 10)
        std::printf("%s edge %ld: %s got %llx expected %llx\n", file, edges, name,
                    (unsigned long long)got, (unsigned long long)expected);
      ++misses;
    }
  }
};
