// Simulation loop for the activity run: the SAIF trace holds only the window that the harness marks
#include <cstdio>
#include <memory>
#include <string>

#include "Vir_activity_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {
int request = 0;
}

extern "C" void activity_window(int open) { request = open ? 1 : 2; }

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string option = context->commandArgsPlusMatch("saif=");
    if (option.empty()) {
        std::printf("ACTIVITY FAIL: no +saif=FILE\n");
        return 1;
    }
    const std::string file = option.substr(std::string("+saif=").size());

    const auto model = std::make_unique<Vir_activity_tb>(context.get(), "");
    VerilatedSaifC saif;
    model->trace(&saif, 99);

    // Verilator's SAIF counts its duration from time zero, so the trace is given the time since the window
    // opened. Its first dump counts every bit that is 1 as one toggle, at most one in the window's 4,096
    // cycles.
    uint64_t start = 0;
    bool written = false;
    while (!context->gotFinish()) {
        model->eval();
        if (request == 1) {
            saif.open(file.c_str());
            start = context->time();
        }
        if (saif.isOpen()) saif.dump(context->time() - start);
        if (request == 2) {
            saif.close();
            written = true;
        }
        request = 0;
        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    if (!context->gotFinish()) {
        std::printf("ACTIVITY FAIL: the simulation stopped without $finish\n");
        return 1;
    }
    model->final();
    if (!written) {
        std::printf("ACTIVITY FAIL: no window was traced\n");
        return 1;
    }
    return 0;
}
