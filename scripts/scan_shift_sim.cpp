#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vscan_bench.h"
#include "verilated.h"

struct Chain {
  int index;
  int length;
  int parity;
};

// Lag and parity at which scan_out[k] repeats scan_in[k] over the whole window, or -1.
static int find_lag(const std::vector<uint8_t>& in, const std::vector<uint8_t>& out, int cycles,
                    int window, int& parity) {
  for (int lag = 1; lag + window <= cycles; lag++) {
    for (parity = 0; parity < 2; parity++) {
      bool match = true;
      for (int cycle = lag; cycle < cycles && match; cycle++) {
        match = out[cycle] == (in[cycle - lag] ^ parity);
      }
      if (match) {
        return lag;
      }
    }
  }
  return -1;
}

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s CHAINS_FILE SEED\n", argv[0]);
    return 2;
  }
  Verilated::commandArgs(argc, argv);
  Verilated::randReset(2);

  // EXPECTED CHAINS
  std::vector<Chain> chains;
  std::ifstream file(argv[1]);
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    Chain chain;
    if (fields >> chain.index >> chain.length >> chain.parity) {
      chains.push_back(chain);
    }
  }
  if (chains.size() != 16) {
    std::printf("FAIL %zu chains in %s, 16 expected\n", chains.size(), argv[1]);
    return 1;
  }
  int longest = 0;
  for (const Chain& chain : chains) {
    longest = std::max(longest, chain.length);
  }

  // Every chain sees at least longest + 200 random bits after it is filled, so only one
  // lag can match.
  const int cycles = 2 * longest + 200;
  std::mt19937_64 random(std::stoull(argv[2]));
  std::vector<std::vector<uint8_t>> in(16, std::vector<uint8_t>(cycles));
  std::vector<std::vector<uint8_t>> out(16, std::vector<uint8_t>(cycles));
  for (auto& bits : in) {
    for (auto& bit : bits) {
      bit = random() & 1;
    }
  }

  // SHIFT
  // Inputs change and outputs are sampled while the clock is low, ahead of each rising
  // edge. The falling edge opens the lockup latches.
  auto bench = std::make_unique<Vscan_bench>();
  bench->clk = 0;
  bench->scan_in = 0;
  bench->eval();
  for (int cycle = 0; cycle < cycles; cycle++) {
    uint32_t word = 0;
    for (int k = 0; k < 16; k++) {
      word |= uint32_t(in[k][cycle]) << k;
    }
    bench->scan_in = word;
    bench->eval();
    for (int k = 0; k < 16; k++) {
      out[k][cycle] = (bench->scan_out >> k) & 1;
    }
    bench->clk = 1;
    bench->eval();
    bench->clk = 0;
    bench->eval();
  }
  bench->final();

  // CHECK
  int failed = 0;
  for (const Chain& chain : chains) {
    const int k = chain.index;
    int errors = 0;
    for (int cycle = chain.length; cycle < cycles; cycle++) {
      errors += out[k][cycle] != (in[k][cycle - chain.length] ^ chain.parity);
    }
    const int checked = cycles - chain.length;
    if (errors == 0) {
      std::printf("chain %2d length %5d parity %d: %d bits shifted through, ok\n", k, chain.length,
                  chain.parity, checked);
      continue;
    }
    failed++;
    std::printf("FAIL chain %2d length %5d parity %d: %d of %d bits wrong", k, chain.length,
                chain.parity, errors, checked);
    int parity = 0;
    int lag = find_lag(in[k], out[k], cycles, longest + 100, parity);
    int ones = 0;
    for (int cycle = chain.length; cycle < cycles; cycle++) {
      ones += out[k][cycle];
    }
    if (lag > 0) {
      std::printf(", scan_out follows scan_in after %d cycles with parity %d\n", lag, parity);
    } else if (ones == 0 || ones == checked) {
      std::printf(", scan_out stays at %d\n", ones ? 1 : 0);
    } else {
      std::printf(", scan_out does not follow scan_in at any length\n");
    }
  }
  std::printf("%s: %zu of 16 chains shift, %d cycles\n", failed ? "FAIL" : "PASS",
              chains.size() - failed, cycles);
  return failed ? 1 : 0;
}
