// ----------------------------------------------------------------------------
// centroids_tb.cpp : cycle driver of the centroid store bench
// ----------------------------------------------------------------------------

#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vveq_centroids.h"
#include "verilated.h"

// Stimulus lines: R | C rd_en rd_addr0 rd_addr1 rd_sample req we addr wdata.
// Each line is one clock cycle. For each C line the outputs are printed as
// they stand in that cycle, before its rising edge.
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
    auto dut = std::make_unique<Vveq_centroids>(context.get());
    dut->clk = 0;
    dut->eval();

    char line[256];
    while (std::fgets(line, sizeof line, stimulus)) {
        unsigned enable = 0, address_0 = 0, address_1 = 0, sample = 0;
        unsigned request = 0, write = 0, address = 0, data = 0;
        if (line[0] == 'R') {
            dut->rst = 1;
            dut->rd_en = 0;
            dut->ahb_req = 0;
        } else if (line[0] == 'C' &&
                   std::sscanf(line + 1, "%x %x %x %x %x %x %x %x", &enable, &address_0, &address_1,
                               &sample, &request, &write, &address, &data) == 8) {
            dut->rst = 0;
            dut->rd_en = enable;
            dut->rd_addr = address_0 | (address_1 << 9);
            dut->rd_sample = sample;
            dut->ahb_req = request;
            dut->ahb_we = write;
            dut->ahb_addr = address;
            dut->ahb_wdata = data;
        } else {
            continue;
        }

        dut->clk = 0;
        dut->eval();
        if (line[0] == 'C') {
            std::fprintf(trace, "%x %x %06x %x %06x\n", dut->ahb_gnt, dut->d_valid, dut->d_value,
                         dut->ahb_rvalid, dut->ahb_rdata);
        }
        dut->clk = 1;
        dut->eval();
    }

    dut->final();
    std::fclose(stimulus);
    std::fclose(trace);
    return 0;
}
