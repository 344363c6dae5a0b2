// ----------------------------------------------------------------------------
// angle_sweep_tb.cpp : S18 angle for every input word
// ----------------------------------------------------------------------------

#include <cstdint>
#include <cstdio>
#include <memory>
#include <vector>

#include "Vveq_slicer.h"
#include "Vveq_slicer___024root.h"
#include "verilated.h"

// The bench is built with public signals, so the S18 angle register can be
// compared with the table of every 24-bit input word. The ring table is held
// at zero, so no offset is taken from the angle.
int main(int argc, char **argv) {
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s ANGLE_TABLE\n", argv[0]);
        return 2;
    }
    const uint32_t words = 1u << 24;
    std::vector<uint16_t> expected(words);
    FILE *table = std::fopen(argv[1], "rb");
    if (!table || std::fread(expected.data(), 2, words, table) != words) {
        std::fprintf(stderr, "cannot read %s\n", argv[1]);
        return 2;
    }
    std::fclose(table);

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vveq_slicer>(context.get());
    dut->rst = 0;
    dut->beat_en = 1;
    dut->ctx_in = 0;
    for (size_t word = 0; word < dut->cfg_thr.size(); word++) {
        dut->cfg_thr[word] = 0;
    }
    for (size_t word = 0; word < dut->cfg_ring.size(); word++) {
        dut->cfg_ring[word] = 0;
    }

    // A word loaded at S14 on edge e reaches S18 on edge e + 4
    const uint32_t depth = 4;
    uint32_t errors = 0;
    for (uint32_t cycle = 0; cycle < words + depth; cycle++) {
        dut->y_in = cycle < words ? cycle : 0;
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        if (cycle >= depth) {
            uint32_t word = cycle - depth;
            uint16_t angle = dut->rootp->veq_slicer__DOT__angle_delta_s18;
            if (angle != expected[word]) {
                if (errors < 5) {
                    std::printf("  sweep: word %06x: angle %u, expected %u\n", word, angle, expected[word]);
                }
                errors++;
            }
        }
    }
    dut->final();
    std::printf("%s slicer angle sweep: %u words checked, %u mismatches\n", errors ? "FAIL" : "PASS", words,
                errors);
    return errors ? 1 : 0;
}
