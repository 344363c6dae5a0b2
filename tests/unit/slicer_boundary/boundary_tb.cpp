// ----------------------------------------------------------------------------
// boundary_tb.cpp : slicer point index beside sector boundaries
// ----------------------------------------------------------------------------

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

#include "Vveq_slicer.h"
#include "verilated.h"

// ----------------------------------------------------------------------------
// Reference
// ----------------------------------------------------------------------------

static const int ANGLES[12] = {8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

static int signed12(uint32_t value) {
    return static_cast<int>(value & 0xFFF) - static_cast<int>((value & 0x800) << 1);
}

static int cordic_angle(int y_real, int y_imag) {
    int x = y_real < 0 ? -y_real : y_real;
    int v = y_real < 0 ? -y_imag : y_imag;
    int z = y_real < 0 ? 32768 : 0;
    x *= 4;
    v *= 4;
    for (int i = 0; i < 12; i++) {
        int x_next = v >= 0 ? x + (v >> i) : x - (v >> i);
        int v_next = v >= 0 ? v - (x >> i) : v + (x >> i);
        z += v >= 0 ? ANGLES[i] : -ANGLES[i];
        x = x_next;
        v = v_next;
    }
    return z & 0xFFFF;
}

struct Ring {
    uint32_t count;
    uint32_t offset;
    uint32_t base;
};

static uint32_t point_index(int angle, const Ring &ring) {
    uint32_t delta = static_cast<uint32_t>(angle - static_cast<int>(ring.offset) * 256) & 0xFFFF;
    uint32_t sector = (delta * ring.count + 32768) >> 16;
    if (sector == ring.count) {
        sector = 0;
    }
    return (ring.base + sector) & 63;
}

// ----------------------------------------------------------------------------
// Boundary placement
// ----------------------------------------------------------------------------

// A ring of N points starts sector s at delta = ceil((65536 s - 32768) / N),
// and OFF moves that start in steps of 256. For every start residue mod 256
// the smallest N that reaches it is kept. N above 64 is legal and gives the
// index modulo 64. At N = 65 the wrap from sector 64 to 0 keeps the index,
// so it is left out. Residues 1, 2, 128, 129 and 255 are reached by no N.
struct Start {
    bool reached;
    uint32_t count;
    uint32_t delta;
};

static std::vector<Start> start_table() {
    std::vector<Start> table(256, Start{false, 0, 0});
    for (uint32_t count = 2; count < 128; count++) {
        for (uint32_t sector = 1; sector <= count; sector++) {
            if (sector == count && count == 65) {
                continue;
            }
            uint32_t delta = (65536 * sector - 32768 + count - 1) / count;
            Start &entry = table[delta & 255];
            if (!entry.reached) {
                entry = Start{true, count, delta};
            }
        }
    }
    return table;
}

// Ring whose sector boundary lies at angle t, so t - 1 and t take neighbouring indices
static Ring ring_at(const std::vector<Start> &table, int t, uint32_t base) {
    const Start &entry = table[t & 255];
    uint32_t offset = (static_cast<uint32_t>(t - static_cast<int>(entry.delta)) >> 8) & 255;
    return Ring{entry.count, offset, base};
}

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

// Every input word is sent twice. The first beat reads a ring whose boundary
// lies at the word's angle a or just below it, and the second one whose
// boundary lies just above a. An angle below the first boundary or at or above
// the second changes one of the two indices at index_out.
int main(int argc, char **argv) {
    uint32_t words = 1u << 24;
    uint32_t stride = 1;
    if (argc > 1) {
        stride = static_cast<uint32_t>(std::strtoul(argv[1], nullptr, 0));
        if (stride == 0) {
            std::fprintf(stderr, "usage: %s [STRIDE]\n", argv[0]);
            return 2;
        }
    }
    const std::vector<Start> table = start_table();

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vveq_slicer>(context.get());
    for (size_t word = 0; word < dut->cfg_thr.size(); word++) {
        dut->cfg_thr[word] = 0;
    }
    for (size_t word = 0; word < dut->cfg_ring.size(); word++) {
        dut->cfg_ring[word] = 0;
    }

    // Reset
    dut->ctx_in = 0;
    dut->beat_en = 0;
    dut->y_in = 0;
    dut->rst = 1;
    for (int cycle = 0; cycle < 2; cycle++) {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
    }
    dut->rst = 0;
    dut->beat_en = 1;

    // Thresholds of context 0 stay at 0, so every beat takes ring 3 of context
    // 0. A beat sent before edge e reads the ring table at edge e + 4 and
    // reaches the output at edge e + 5.
    const int ring_lsb = 3 * 21;
    const uint32_t depth = 5;
    const uint32_t beats = 2 * ((words + stride - 1) / stride);
    std::vector<uint32_t> sent(depth + 1);
    std::vector<Ring> rings(depth + 1);
    std::vector<uint32_t> expected(depth + 1);

    uint64_t errors = 0;
    uint64_t exact = 0;
    uint64_t widest = 0;
    for (uint32_t beat = 0; beat < beats + depth; beat++) {
        uint32_t slot = beat % (depth + 1);
        if (beat < beats) {
            uint32_t word = (beat / 2) * stride;
            int angle = cordic_angle(signed12(word), signed12(word >> 12));
            uint32_t base = (word >> 6) & 63;
            int t = angle + (beat & 1);
            while (!table[t & 255].reached) {
                t += (beat & 1) ? 1 : -1;
            }
            if (beat & 1) {
                int below = angle;
                while (!table[below & 255].reached) {
                    below--;
                }
                uint32_t width = static_cast<uint32_t>(t - below);
                exact += width == 1;
                widest = width > widest ? width : widest;
            }
            sent[slot] = word;
            rings[slot] = ring_at(table, t, base);
            expected[slot] = point_index(angle, rings[slot]);
            dut->y_in = word;
        } else {
            dut->y_in = 0;
        }

        if (beat >= 4 && beat - 4 < beats) {
            const Ring &ring = rings[(beat - 4) % (depth + 1)];
            set_field(dut->cfg_ring, ring_lsb, 21, ring.count | ring.offset << 7 | ring.base << 15);
        }

        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();

        if (beat >= depth) {
            uint32_t leaving = (beat - depth) % (depth + 1);
            uint32_t index = dut->index_out;
            if (dut->y_out != sent[leaving] || index != expected[leaving]) {
                if (errors < 10) {
                    const Ring &ring = rings[leaving];
                    std::printf("  word %06x, beat %u: y %06x, index %u, expected %u (N %u, OFF %u, BASE %u)\n",
                                sent[leaving], beat - depth, dut->y_out, index, expected[leaving], ring.count,
                                ring.offset, ring.base);
                }
                errors++;
            }
        }
    }
    dut->final();

    uint32_t tested = beats / 2;
    std::printf("slicer boundary: %u words, %llu pinned to one angle, the rest to %llu angles\n", tested,
                static_cast<unsigned long long>(exact), static_cast<unsigned long long>(widest));
    std::printf("%s slicer boundary: %u beats checked, %llu mismatches\n", errors ? "FAIL" : "PASS", beats,
                static_cast<unsigned long long>(errors));
    return errors ? 1 : 0;
}
