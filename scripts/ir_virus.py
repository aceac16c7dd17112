#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_virus.py   Virus traffic figures from the activity dump
# ----------------------------------------------------------------------

import argparse
import re
import sys

# ----------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------
PORTS = ["clk", "rst_n", "core_lead_valid", "core_lead_ready", "core_lead_data",
         "core_lkup_valid", "core_lkup_ready", "m_axi_wvalid", "m_axi_wready"]
LOG_MACRO = re.compile(r"^u_log\.g_bank\[(\d+)\]\.u_(low|high)\.u_macro$")
INDEX_MACRO = re.compile(r"^u_index\.g_way\[(\d+)\]\.u_sram\.u_macro$")
MACRO_PINS = ["A_CLK", "A_MEN", "B_CLK", "B_MEN"]

# Requirement over the sustained window: one store and one lookup every
# two cycles, and the drain writing a whole half of the log back to back
STORE_CYCLES = 2.0
LOOKUP_CYCLES = 2.0
DRAIN_TRAIN = 1024
MAX_CYCLES = 50000
STORE_GAP = 16
STRETCH = 1000


def read_header(file, scope):
    """Identifier codes of the ports and macro pins under scope."""
    path = []
    codes = {}
    widths = {}
    for raw in file:
        line = raw.decode("ascii", "replace").strip()
        if line.startswith("$scope"):
            path.append(line.split()[2])
        elif line.startswith("$upscope"):
            path.pop()
        elif line.startswith("$var"):
            words = line.split()
            width, code, name = int(words[2]), words[3], words[4]
            where = ".".join(path)
            if where == scope and name in PORTS:
                codes[name] = code
                widths[name] = width
            elif where.startswith(scope + ".") and name in MACRO_PINS:
                instance = where[len(scope) + 1:]
                if LOG_MACRO.match(instance) or INDEX_MACRO.match(instance):
                    codes[f"{instance}/{name}"] = code
        elif line.startswith("$enddefinitions"):
            return codes, widths
    sys.exit("ir_virus: no $enddefinitions in the dump")


class Run:
    def __init__(self, codes, widths):
        self.codes = codes
        self.by_code = {}
        for name, code in codes.items():
            self.by_code.setdefault(code, []).append(name)
        self.value = {name: "x" for name in codes}
        self.data_width = widths.get("core_lead_data", 64)
        self.macros = sorted({name.split("/")[0] for name in codes if "/" in name})
        self.cycle = 0
        self.cycles_in_reset = 0
        self.stores = []
        self.lookups = []
        self.beats = []
        self.busy = {}
        self.data = []

    def bit(self, name):
        return self.value[name] == "1"

    def sample(self, rising):
        """Rising clock pins of this time step, judged on the values before it."""
        if self.codes["clk"] in rising:
            self.cycle += 1
            if not self.bit("rst_n"):
                self.cycles_in_reset += 1
            else:
                if self.bit("core_lead_valid") and self.bit("core_lead_ready"):
                    self.stores.append(self.cycle)
                    self.data.append(self.value["core_lead_data"])
                if self.bit("core_lkup_valid") and self.bit("core_lkup_ready"):
                    self.lookups.append(self.cycle)
                if self.bit("m_axi_wvalid") and self.bit("m_axi_wready"):
                    self.beats.append(self.cycle)
        for macro in self.macros:
            for port in "AB":
                clock = f"{macro}/{port}_CLK"
                enable = f"{macro}/{port}_MEN"
                if clock in self.codes and self.codes[clock] in rising and self.bit(enable):
                    self.busy.setdefault((macro, port), []).append(self.cycle)


def scan(path, scope):
    with open(path, "rb") as file:
        codes, widths = read_header(file, scope)
        for name in PORTS:
            if name not in codes:
                sys.exit(f"ir_virus: no port {name} under {scope} in {path}")
        if not any("/" in name for name in codes):
            sys.exit(f"ir_virus: no macro pin under {scope} in {path}")
        run = Run(codes, widths)

        # Only the changes of the wanted codes and the time steps are parsed
        wanted = b"|".join(re.escape(code.encode()) for code in set(codes.values()))
        pattern = re.compile(rb"^(?:#(\d+)|([01xzXZ])(" + wanted + rb")|b([01xzXZ]+) (" + wanted + rb"))\r?$",
                             re.MULTILINE)
        changes = []
        tail = b""
        while True:
            chunk = file.read(1 << 26)
            if not chunk:
                block = tail
            else:
                block = tail + chunk
                cut = block.rfind(b"\n") + 1
                block, tail = block[:cut], block[cut:]
            for match in pattern.finditer(block):
                if match.group(1) is not None:
                    step(run, changes)
                    changes = []
                elif match.group(3) is not None:
                    changes.append((match.group(3).decode(), match.group(2).decode().lower()))
                else:
                    changes.append((match.group(5).decode(), match.group(4).decode().lower()))
            if not chunk:
                break
        step(run, changes)
    return run


def step(run, changes):
    rising = set()
    for code, value in changes:
        if value == "1":
            for name in run.by_code[code]:
                if run.value[name] != "1":
                    rising.add(code)
    if rising:
        run.sample(rising)
    for code, value in changes:
        for name in run.by_code[code]:
            run.value[name] = value


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
def count_in(cycles, first, last):
    return sum(1 for cycle in cycles if first <= cycle <= last)


def toggle_rates(words, width):
    """Share of consecutive accepted stores in which each data bit toggles."""
    toggles = [0] * width
    pairs = 0
    previous = None
    for word in words:
        if set(word) - {"0", "1"}:
            previous = None
            continue
        value = int(word, 2)
        if previous is not None:
            pairs += 1
            changed = value ^ previous
            for bit in range(width):
                if changed >> bit & 1:
                    toggles[bit] += 1
        previous = value
    if pairs == 0:
        return [0.0] * width
    return [count / pairs for count in toggles]


def sustained_window(stores, gap):
    """Longest stretch of accepted stores with no gap over gap cycles."""
    best = (stores[0], stores[0])
    first = previous = stores[0]
    for cycle in stores[1:]:
        if cycle - previous > gap:
            first = cycle
        previous = cycle
        if previous - first > best[1] - best[0]:
            best = (first, previous)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="instance of the block, as rlb_tb/dut")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    scope = args.scope.replace("/", ".")
    run = scan(args.vcd, scope)
    if len(run.stores) < 2:
        sys.exit("ir_virus: fewer than two stores were accepted in the dump")

    first, last = sustained_window(run.stores, STORE_GAP)
    window = last - first + 1
    lines = []
    missed = []

    def row(figure, whole, sustained, need, met=None):
        verdict = "" if met is None else ("met" if met else "NOT MET")
        if met is False:
            missed.append(figure)
        lines.append(f"  {figure:<36} {whole:>10} {sustained:>10}  {need:<24} {verdict}".rstrip())

    lines.append(f"  {'figure':<36} {'whole run':>10} {'sustained':>10}  {'requirement':<24} verdict")
    row("clk cycles", f"{run.cycle}", f"{window}", f"under {MAX_CYCLES}", run.cycle < MAX_CYCLES)
    row("  of them in reset", f"{run.cycles_in_reset}", "", "")
    row("  sustained window, cycles", "", f"{first}-{last}", f"store gaps up to {STORE_GAP}")

    # Rates over the window count the spans between the first and last
    # acceptance, as the testbench's own figures do
    stores = [cycle for cycle in run.stores if first <= cycle <= last]
    per_store = (stores[-1] - stores[0]) / (len(stores) - 1)
    row("stores accepted", f"{len(run.stores)}", f"{len(stores)}", "")
    row("cycles per accepted store", f"{run.cycle / len(run.stores):.2f}", f"{per_store:.2f}",
        f"at most {STORE_CYCLES:.2f}", round(per_store, 2) <= STORE_CYCLES)

    rates = toggle_rates(run.data, run.data_width)
    still = [bit for bit, share in enumerate(rates) if share == 0]
    row("data bits that toggle", f"{run.data_width - len(still)}/{run.data_width}", "", "every bit", not still)
    row("toggles a bit a store, mean", f"{sum(rates) / len(rates):.3f}", "", "")
    row("toggles a bit a store, least", f"{min(rates):.3f}", "", "")

    # A bank or way is busy when its enable is high at a rising edge of its
    # clock pin, and must be so in every stretch of the window
    stretches = [(start, min(start + STRETCH - 1, last)) for start in range(first, last + 1, STRETCH)]
    for macro in run.macros:
        log = LOG_MACRO.match(macro)
        index = INDEX_MACRO.match(macro)
        for port in "AB":
            if f"{macro}/{port}_MEN" not in run.codes or f"{macro}/{port}_CLK" not in run.codes:
                continue
            cycles = run.busy.get((macro, port), [])
            inside = count_in(cycles, first, last)
            idle = sum(1 for start, end in stretches if count_in(cycles, start, end) == 0)
            if log:
                name = f"log bank {log.group(1)} {log.group(2)}, busy share"
            else:
                name = f"index way {index.group(1)} port {port}, busy share"
            row(name, f"{len(cycles) / run.cycle:.3f}", f"{inside / window:.3f}",
                f"in every {STRETCH} cycles", idle == 0)

    lookups = [cycle for cycle in run.lookups if first <= cycle <= last]
    per_lookup = (lookups[-1] - lookups[0]) / (len(lookups) - 1) if len(lookups) > 1 else float("inf")
    row("lookups accepted", f"{len(run.lookups)}", f"{len(lookups)}", "")
    row("cycles per accepted lookup", f"{run.cycle / max(len(run.lookups), 1):.2f}", f"{per_lookup:.2f}",
        f"at most {LOOKUP_CYCLES:.2f}", round(per_lookup, 2) <= LOOKUP_CYCLES)

    # The drain streams when its write beats follow back to back
    trains = []
    for cycle in run.beats:
        if trains and cycle == trains[-1][1] + 1:
            trains[-1][1] = cycle
        else:
            trains.append([cycle, cycle])
    longest = max((end - start + 1 for start, end in trains), default=0)
    beats = count_in(run.beats, first, last)
    row("drain beats", f"{len(run.beats)}", f"{beats}", "")
    row("drain beats a cycle", f"{len(run.beats) / run.cycle:.3f}", f"{beats / window:.3f}", "")
    row("longest train of drain beats", f"{longest}", "", f"at least {DRAIN_TRAIN}", longest >= DRAIN_TRAIN)

    with open(args.table, "w") as file:
        file.write("\n".join(lines) + "\n")
        for figure in missed:
            file.write(f"missed: {figure}\n")
    print("\n".join(lines))
    for figure in missed:
        print(f"missed: {figure}")


if __name__ == "__main__":
    main()
