// ======================================================================
// bench.cpp
// Scan shift through every chain of one level
// ======================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vdut.h"
#include "verilated.h"

// Chain count and port of each level
#ifdef LEVEL_TOP
static const int chain_count = 28;
#else
static const int chain_count = 6;
#endif

// Bits compared after each chain has filled
static const int compare_bits = 256;

static uint32_t next_random(uint32_t& state) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vdut>(context.get());

    // Expected lengths, one for each chain, from the stitching reports
    const char* match = context->commandArgsPlusMatch("lengths=");
    std::vector<int> lengths;
    if (match && *match) {
        std::stringstream list(std::string(match).substr(std::string("+lengths=").size()));
        std::string item;
        while (std::getline(list, item, ',')) {
            lengths.push_back(std::atoi(item.c_str()));
        }
    }
    if (static_cast<int>(lengths.size()) != chain_count) {
        std::printf("scan: FAIL, %zu chain lengths given, %d chains\n", lengths.size(), chain_count);
        return 2;
    }
    int longest = 0;
    for (int length : lengths) {
        longest = length > longest ? length : longest;
    }
    const int cycles = longest + compare_bits + 1;

    // Shift mode, resets released
#ifdef LEVEL_TOP
    dut->test_mode = 1;
    dut->rst_core_n = 1;
    dut->rst_reg_n = 1;
    dut->clk_wb = 0;
    dut->clk_nb = 0;
    dut->clk_reg = 0;
    dut->clk_scan = 0;
#else
    dut->rst_n = 1;
    dut->clk = 0;
#endif
    dut->scan_en = 1;
    dut->eval();

    // One pattern for each chain, so a swap between chains shows too
    std::vector<std::vector<uint8_t>> pattern(chain_count, std::vector<uint8_t>(cycles));
    std::vector<std::vector<uint8_t>> seen(chain_count, std::vector<uint8_t>(cycles));
    uint32_t state = 0x2545f491u;
    for (int chain = 0; chain < chain_count; chain++) {
        for (int cycle = 0; cycle < cycles; cycle++) {
            pattern[chain][cycle] = next_random(state) & 1;
        }
    }

    // Scan-out is sampled at the end of each cycle, before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) {
        uint64_t word = 0;
        for (int chain = 0; chain < chain_count; chain++) {
            word |= static_cast<uint64_t>(pattern[chain][cycle]) << chain;
        }
        dut->scan_in = word;
#ifdef LEVEL_TOP
        dut->clk_scan = 0;
#else
        dut->clk = 0;
#endif
        dut->eval();
        context->timeInc(20);
        for (int chain = 0; chain < chain_count; chain++) {
            seen[chain][cycle] = (static_cast<uint64_t>(dut->scan_out) >> chain) & 1;
        }
#ifdef LEVEL_TOP
        dut->clk_scan = 1;
#else
        dut->clk = 1;
#endif
        dut->eval();
        context->timeInc(20);
    }

    // Each chain must return its pattern exactly its length later
    int failures = 0;
    for (int chain = 0; chain < chain_count; chain++) {
        const int length = lengths[chain];
        int mismatches = 0;
        for (int cycle = length; cycle < length + compare_bits; cycle++) {
            mismatches += seen[chain][cycle] != pattern[chain][cycle - length];
        }
        int measured = -1;
        for (int lag = 1; lag <= longest && measured < 0; lag++) {
            bool equal = true;
            for (int cycle = lag; cycle < lag + compare_bits && equal; cycle++) {
                equal = seen[chain][cycle] == pattern[chain][cycle - lag];
            }
            measured = equal ? lag : -1;
        }
        const bool passed = mismatches == 0;
        failures += !passed;
        std::printf("scan: chain %2d length %5d measured %5d mismatches %4d %s\n", chain, length, measured,
                    mismatches, passed ? "PASS" : "FAIL");
    }
    dut->final();
    std::printf("scan: %d of %d chains pass after %d cycles\n", chain_count - failures, chain_count, cycles);
    return failures ? 1 : 0;
}
