#!/usr/bin/env python3

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
WORK = os.path.join(ROOT, "build", "model", "mutants")

# Every mutant must make a test fail, and every test must fail on a mutant.
MUTANTS = {
    "fold sign": [("return Y, -X, 23040", "return Y, X, 23040")],
    "scale": [("    x <<= 2\n", "    x <<= 1\n")],
    "vectoring iterations": [("    for i in range(12):", "    for i in range(11):")],
    "radius gain": [("(x * 9949) >> 16", "(x * 9950) >> 16")],
    "angle bin": [("b = (z + 25600) >> 7", "b = (z + 25600 + 64) >> 7")],
    "radius bit limit": [("return rb if rb <= 63 else None", "return rb if rb <= 64 else None")],
    "radius floor clamp": [("return max(low(config[RADIUS], 12), 128)",
                            "return low(config[RADIUS], 12)")],
    "edge weight": [("+ 2 * luma[y][x + 1] +", "+ luma[y][x + 1] +")],
    "score range": [("for k in range(CANDIDATES)]", "for k in range(CANDIDATES - 1)] + [0]")],
    "peak tie": [("key=lambda i: (S[i], -i)", "key=lambda i: (S[i], i)")],
    "end of range": [("if k == 0 or k == CANDIDATES - 1:", "if k == 0:")],
    "flat peak": [("    if d == 0:\n        return 0\n", "")],
    "ladder edge": [("if n4 >= 3 * d:", "if n4 > 3 * d:")],
    "ladder middle": [("if n4 > -d:", "if n4 >= -d:")],
    "clamp": [("max(-480, min(480,", "max(-482, min(482,")],
    "rotation iterations": [("    for i in range(14):", "    for i in range(12):")],
    "bilinear rounding": [("+ c * (16 - fu) * fv + d * fu * fv + 128) >> 8",
                           "+ c * (16 - fu) * fv + d * fu * fv) >> 8")],
    "bilinear corners": [("+ c * (16 - fu) * fv + d", "+ c * fu * (16 - fv) + d")],
    "map limit": [("ui + 1 >= 8 * width", "ui >= 8 * width")],
    "tile layout": [("2 * (8 * (v & 3) + (u & 7))", "2 * (8 * (u & 7) + (v & 3))")],
    "blend weight": [("(256 - alpha)", "(255 - alpha)")],
    "chroma scale": [("u = blend(alpha, 17 * trailer[0][1], u)",
                      "u = blend(alpha, 16 * trailer[0][1], u)")],
    "overlay gap": [("< HITCH_BOUND:", "<= HITCH_BOUND:")],
    "gap agreement": [("(result[0], result[2]) != (own[0], own[2])", "True")],
    "queue depth": [("full = len(self.held) >= QUEUE_ENTRIES", "full = len(self.held) > QUEUE_ENTRIES")],
    "queue resync": [("kept = sof and free", "kept = free")],
    "queue release": [("if run[1] + L >= cycle]", "if run[0] + L >= cycle]")],
    "run split": [("starts = self.ended or sof or", "starts = self.ended or")],
    "row length": [("if col >= low(self.active_in[FRAME_WIDTH], 10):",
                    "if col > low(self.active_in[FRAME_WIDTH], 10):")],
    "one shadow set": [("        for address in INPUT_SET:\n            self.active_in",
                        "        for address in INPUT_SET + OUTPUT_SET:\n            self.active_out[address] = self.pending[address]\n            self.active_in"),
                       ("            if self.output_copies and not keep:\n                self.active_out",
                        "            if False:\n                self.active_out")],
    "input set late": [("        for address in INPUT_SET:\n            self.active_in[address] = self.pending[address]\n",
                        "")],
    "template length": [('packet["words"] == TEMPLATE_WORDS', 'packet["words"] >= TEMPLATE_WORDS - 1')],
    "template while off": [("            self.sticky[\"template_dropped\"] = True\n            return\n",
                            "            self.sticky[\"template_dropped\"] = True\n")],
    "swap without staged": [("if self.active_in[CONTROL] & 2 and self.staged_complete:",
                             "if self.active_in[CONTROL] & 2:")],
    "output copies": [("OUTPUT_COPIES = 2", "OUTPUT_COPIES = 3")],
    "copy overwrite": [("self.output_copies[-1] = copy", "self.output_copies[0] = copy")],
    "copy at output": [("self.active_out.update(self.output_copies.pop(0))",
                        "self.active_out.update({a: self.pending[a] for a in OUTPUT_SET})")],
    "copy when dropped": [("        if sof and kept:\n            self.copy_output_set(cycle)",
                           "        if sof:\n            self.copy_output_set(cycle)")],
    "sampled set given up": [("return readings == {True}", "return False")],
    "sampled with the trailer off": [("        if not self.powered(start, moment):\n            return False\n", "")],
    "sampling moment exact": [("for shift in (-SAMPLE_MARGIN, SAMPLE_MARGIN)", "for shift in (0,)")],
    "copies kept by reset": [("        self.searches = []\n        self.output_copies = []\n",
                              "        self.searches = []\n")],
    "edges kept": [("        else:\n            self.polar = [0] * POLAR_BINS\n", "        else:\n            pass\n")],
    "clear margin": [("cycle < frame.cleared_at + POLAR_CLEAR", "cycle < frame.cleared_at")],
    "image ignored": [("self.memory = self.images[event[2]]", "pass")],
    "image window": [("self.out_sof - L < changed", "self.out_sof < changed")],
    "valid sampled per beat": [("elif self.trailer_on and self.template_valid != self.valid_at_sof:",
                                "elif False:")],
    "template word order": [("(value & 0xFFFF) << 48", "(value & 0xFFFF) << 47")],
    "power lost once": [("        if lost_request:\n", "        if lost_request and self.epoch <= 2:\n")],
    "region read live": [("polar_map(frame.luma, frame.config, self.polar)",
                          "polar_map(frame.luma, self.active_in, self.polar)")],
    "mbist result kept by reset": [("        self.mbist_result = 0\n", "")],
    "mbist result while clamped": [("        self.mbist_result &= MBIST_DELAY_ONLY\n", "")],
    "mbist read in the march": [("if cycle < self.mbist_done:", "if False:")],
    "load beside a waiting swap": [("if cycle <= self.swap_settled:", "if False:")],
}

GENERATOR_MUTANTS = {
    "flag bits": [("(flags << 36)", "(flags << 35)")],
    "beat length": [("            cycle = accept + 1\n", "            cycle = accept + 2\n")],
    "ready after reset": [('ready = start + (data & 0xFFFF) + durations["ready"]',
                           'ready = start + (data & 0xFFFF)')],
    "angle tolerance": [("abs(phi8 - round(8 * angle)) > 4", "abs(phi8 - round(8 * angle)) > 8")],
    "one duration": [('results[label] = (svc.simulate(events, self.tiles, self.second), cycles)',
                      'results[label] = (svc.simulate(timeline(self.stimulus, DURATIONS["min"])[0], self.tiles, self.second), cycles)')],
    "image event": [('events.append(("image", start, data & 1))', 'pass')],
    "owed ignored": [('                start += extra[durations["end"]]\n', "                pass\n")],
    "end line": [('handle.write("f" * digits + "\\n")', 'handle.write("f" * (digits - 1) + "\\n")')],
}


def run_tests(directory):
    completed = subprocess.run(
        [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "-rf",
         "test_svc_model.py", "test_gen_cases.py"],
        capture_output=True, text=True, cwd=directory)
    return set(re.findall(r"^FAILED \S+::(\S+)", completed.stdout, re.M)), completed


def main():
    files = ("svc_model.py", "gen_cases.py", "test_svc_model.py", "test_gen_cases.py")
    sources = {name: open(os.path.join(HERE, name)).read() for name in files}
    names = set()
    for name in ("test_svc_model.py", "test_gen_cases.py"):
        names |= set(re.findall(r"^def (test_\w+)", sources[name], re.M))
    caught = set()
    escaped = []
    plan = [("svc_model.py", name, edits) for name, edits in MUTANTS.items()]
    plan += [("gen_cases.py", name, edits) for name, edits in GENERATOR_MUTANTS.items()]
    for target, name, edits in plan:
        mutated = sources[target]
        for old, new in edits:
            if old not in mutated:
                raise SystemExit(f"mutant {name}: text not found: {old!r}")
            mutated = mutated.replace(old, new, 1)
        directory = os.path.join(WORK, re.sub(r"\W+", "_", name))
        os.makedirs(directory, exist_ok=True)
        for file_name in files:
            with open(os.path.join(directory, file_name), "w") as handle:
                handle.write(mutated if file_name == target else sources[file_name])
        failed, _ = run_tests(directory)
        failed = {test.split("[")[0] for test in failed}
        caught |= failed
        print(f"{name:24s} {len(failed):3d} failing  {' '.join(sorted(failed))[:120]}")
        if not failed:
            escaped.append(name)
    never = sorted(names - caught)
    print(f"mutants not caught: {escaped or 'none'}")
    print(f"tests that never failed: {never or 'none'}")
    return 1 if escaped or never else 0


if __name__ == "__main__":
    sys.exit(main())
