// Testbench run with a SAIF window

#include <cmath>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include <verilated.h>
#include <verilated_saif_c.h>

#include "Vbench.h"

// Read +NAME=VALUE from the command line
static const char* plusarg(int argc, char** argv, const char* name) {
    const size_t length = std::strlen(name);
    for (int index = 1; index < argc; ++index) {
        const char* word = argv[index];
        if (word[0] == '+' && std::strncmp(word + 1, name, length) == 0 && word[length + 1] == '=') {
            return word + length + 2;
        }
    }
    return nullptr;
}

int main(int argc, char** argv) {
    const char* file = plusarg(argc, argv, "saif_file");
    const char* from_text = plusarg(argc, argv, "saif_from_ns");
    const char* to_text = plusarg(argc, argv, "saif_to_ns");
    if (!file || !from_text || !to_text) {
        VL_PRINTF("saif_window: needs +saif_file=, +saif_from_ns= and +saif_to_ns=\n");
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get(), "TOP");

    // Convert the window to the context's time unit
    const double per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    const uint64_t from = static_cast<uint64_t>(std::atof(from_text) * per_ns + 0.5);
    const uint64_t to = static_cast<uint64_t>(std::atof(to_text) * per_ns + 0.5);
    if (to <= from) {
        VL_PRINTF("saif_window: empty window %s to %s ns\n", from_text, to_text);
        return 2;
    }
    VerilatedSaifC saif;
    top->trace(&saif, 99);
    enum { BEFORE, OPEN, CLOSED } state = BEFORE;

    // Step the event loop, stopping at the window's edges
    while (!context->gotFinish()) {
        top->eval();
        if (state == OPEN) saif.dump(context->time());
        if (!top->eventsPending()) break;
        uint64_t next = top->nextTimeSlot();
        if (state == BEFORE && next >= from) {
            context->time(from);
            top->eval();
            saif.open(file);
            saif.dump(from);
            state = OPEN;
            VL_PRINTF("saif_window: tracing from %s ns\n", from_text);
        }
        if (state == OPEN && next >= to) {
            context->time(to);
            top->eval();
            saif.dump(to);
            saif.close();
            state = CLOSED;
            VL_PRINTF("saif_window: traced to %s ns into %s\n", to_text, file);
        }
        context->time(next);
    }
    top->final();
    if (state != CLOSED) {
        if (state == OPEN) saif.close();
        VL_PRINTF("saif_window: the run ended at %.3f ns, before the window closed\n",
                  context->time() / per_ns);
        return 1;
    }
    return context->gotFinish() ? 0 : 1;
}
