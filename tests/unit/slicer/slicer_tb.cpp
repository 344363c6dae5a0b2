// ----------------------------------------------------------------------------
// slicer_tb.cpp : cycle driver of the slicer unit bench
// ----------------------------------------------------------------------------

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>

#include "Vveq_slicer.h"
#include "verilated.h"

// ----------------------------------------------------------------------------
// Wide port fields
// ----------------------------------------------------------------------------

template <typename Wide>
static void set_field(Wide &port, int lsb, int width, uint32_t value) {
    for (int bit = 0; bit < width; bit++) {
        int position = lsb + bit;
        uint32_t mask = 1u << (position % 32);
        if ((value >> bit) & 1u) {
            port[position / 32] |= mask;
        } else {
            port[position / 32] &= ~mask;
        }
    }
}

// ----------------------------------------------------------------------------
// Main loop
// ----------------------------------------------------------------------------

// Stimulus lines: T ctx thr value | G ctx ring word | R | C enable y ctx.
// Each R or C line is one clock cycle, and each C line prints the outputs
// after its rising edge.
int main(int argc, char **argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s STIMULUS TRACE\n", argv[0]);
        return 2;
    }
    FILE *stimulus = std::fopen(argv[1], "r");
    FILE *trace = std::fopen(argv[2], "w");
    if (!stimulus || !trace) {
        std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vveq_slicer>(context.get());
    dut->clk = 0;
    dut->rst = 0;
    dut->beat_en = 0;
    dut->eval();

    char line[256];
    while (std::fgets(line, sizeof line, stimulus)) {
        unsigned a = 0, b = 0, c = 0;
        if (line[0] == 'T' && std::sscanf(line + 1, "%u %u %x", &a, &b, &c) == 3) {
            set_field(dut->cfg_thr, (a * 3 + b) * 24, 24, c);
            continue;
        }
        if (line[0] == 'G' && std::sscanf(line + 1, "%u %u %x", &a, &b, &c) == 3) {
            set_field(dut->cfg_ring, (a * 4 + b) * 21, 21, c);
            continue;
        }
        if (line[0] == 'R') {
            dut->rst = 1;
            dut->beat_en = 0;
        } else if (line[0] == 'C' && std::sscanf(line + 1, "%u %x %u", &a, &b, &c) == 3) {
            dut->rst = 0;
            dut->beat_en = a;
            dut->y_in = b;
            dut->ctx_in = c;
        } else {
            continue;
        }

        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();

        if (line[0] == 'C') {
            std::fprintf(trace, "%06x %02x\n", dut->y_out, dut->index_out);
        }
    }

    dut->final();
    std::fclose(stimulus);
    std::fclose(trace);
    return 0;
}
