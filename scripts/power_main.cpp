// Simulation loop of the gate-level power bench: the SAIF trace covers the measured window only

#include <cstdio>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vtcon_od_tb.h"
#include "Vtcon_od_tb__Dpi.h"

namespace {

int requested = -1;

}

// Called by power_monitor at the first and after the last edge of the window
void power_trace(int open) { requested = open; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->threads(1);
    context->commandArgs(argc, argv);

    const char* argument = context->commandArgsPlusMatch("saif=");
    if (!argument[0]) {
        std::fprintf(stderr, "power bench: no +saif=FILE given\n");
        return 2;
    }
    const std::string saif_file = std::string{argument}.substr(std::string{"+saif="}.size());

    // The netlist library finds its trace by the model's name, which fails for an unnamed model
    const std::unique_ptr<Vtcon_od_tb> top{new Vtcon_od_tb{context.get(), "TOP"}};
    VerilatedSaifC saif;

    // Trace times count from the window start, so the SAIF duration is the window length
    uint64_t window_start = 0;
    int windows = 0;
    bool open = false;
    while (!context->gotFinish()) {
        top->eval();
        if (requested == 1 && !open) {
            if (windows > 0) {
                std::fprintf(stderr, "power bench: a second measured window at %llu ps\n",
                             static_cast<unsigned long long>(context->time()));
                return 2;
            }
            // The netlist library's model comes up at the first evaluation, so the trace is
            // attached only now
            window_start = context->time();
            top->trace(&saif, 99);
            saif.open(saif_file.c_str());
            open = true;
            windows++;
        }
        if (open) {
            saif.dump(context->time() - window_start);
        }
        if (requested == 0 && open) {
            saif.close();
            open = false;
        }
        requested = -1;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    if (open) {
        std::fprintf(stderr, "power bench: the measured window never closed\n");
        saif.close();
        return 2;
    }
    if (windows == 0) {
        std::fprintf(stderr, "power bench: no measured window\n");
        return 2;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "power bench: simulation ran out of events before $finish\n");
        return 2;
    }
    return 0;
}
