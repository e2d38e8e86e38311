#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time
import tomllib

SIDES = ("reference", "current")
CLOCKS = ("clk", "ring_clk")

# Data outputs and the valid that qualifies them. The interface specification defines a
# valid's data only while the valid is high (a raised valid holds its data until the
# transfer), so with --defined-only these fields are skipped at every edge where their
# valid is 1 in neither run. The valids, syn_ready, axi_rready, pwr_sw_off_ack and
# scan_out are always compared, and by default every output bit is compared at every edge.
QUALIFIED = {
    "rec_data": "rec_valid",
    "axi_araddr": "axi_arvalid",
    "axi_arid": "axi_arvalid",
    "axi_arlen": "axi_arvalid",
    "axi_arsize": "axi_arvalid",
    "axi_arburst": "axi_arvalid",
    "axi_arcache": "axi_arvalid",
    "axi_arprot": "axi_arvalid",
    "ring_out_data": "ring_out_valid",
}


class CompareError(Exception):
    pass


# BENCHES AND CASES
def read_cases(config_path):
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    tables = [config]
    for include in config.get("include", []):
        with open(include, "rb") as stream:
            tables.append(tomllib.load(stream))

    # The locked bench stands in the design file that the configuration names, unless a
    # [bench] table of the configuration itself overrides it.
    locked = next((table["bench"] for table in tables if "bench" in table), None)
    if locked is None and "design" in config:
        with open(config["design"]) as stream:
            locked = json.load(stream).get("bench")
    if locked is None:
        raise CompareError(f"{config_path}: no locked bench, neither a [bench] table nor one in its design file")

    benches = [("bench", locked)] + [("extra_bench", extra) for extra in config.get("extra_bench", [])]
    if len(benches) < 2:
        raise CompareError(f"{config_path}: no [[extra_bench]] table")
    cases = []
    for kind, bench in benches:
        top = bench.get("top")
        files = bench.get("files")
        plusargs = bench.get("plusargs")
        if not top or not files or not plusargs:
            raise CompareError(f"{config_path}: a {kind} without top, files or plusargs")
        for line in plusargs:
            name = top + "__" + "_".join(word.lstrip("+") for word in line.split())
            if any(case["name"] == name for case in cases):
                continue
            cases.append({"name": name, "label": f"{top} {line}", "top": top, "files": files,
                          "plusargs": line.split()})
    return cases


def clock_plusargs(design_path):
    with open(design_path) as stream:
        design = json.load(stream)
    for clock in design.get("clocks", []):
        if clock.get("port") == "clk":
            return [f"+period_ns={clock['period_ns']}"]
    raise CompareError(f"{design_path}: no period for clk")


def top_ports(rtl_dir):
    """{name: direction} of the paisley_mvr module in an RTL folder."""
    for path in sorted(rtl_dir.glob("*.sv")):
        text = path.read_text()
        match = re.search(r"^module\s+paisley_mvr\b(.*?)\);", text, re.S | re.M)
        if match:
            ports = re.findall(r"^\s*(input|output)\s+logic\b[^;,)]*?(\w+)\s*,?\s*(?://.*)?$", match.group(1), re.M)
            if not ports:
                raise CompareError(f"{path}: no port of paisley_mvr parsed")
            return {name: "out" if direction == "output" else "in" for direction, name in ports}
    raise CompareError(f"{rtl_dir}: no module paisley_mvr")


# SIMULATION
def simulate(side, case, options, rtl_files, extra_plusargs):
    folder = options.out / side / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    trace = folder / "ports.trace"
    log = folder / "run.log"
    trace.unlink(missing_ok=True)
    command = shlex.split(options.simulator) + ["--top", case["top"]] + rtl_files + options.cells
    command += [str(pathlib.Path(name).resolve()) for name in case["files"]] + [str(options.recorder.resolve())]
    command += case["plusargs"] + extra_plusargs + [f"+port_trace={trace.resolve()}"]
    (folder / "command.txt").write_text(shlex.join(command) + "\n")

    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start

    lines = log.read_text(errors="replace").splitlines()
    problems = []
    if status == "timeout":
        problems.append(f"ran past {options.timeout} s")
    elif status != 0:
        problems.append(f"exit status {status}")
    if "BENCH PASS" not in lines:
        failure = next((line for line in lines if "BENCH FAIL" in line), "no BENCH PASS line")
        problems.append(failure.strip())
    return {"trace": trace, "log": log, "problems": problems, "seconds": seconds}


# TRACES
def read_header(path):
    with open(path) as stream:
        words = stream.readline().split()
    if len(words) < 3 or words[0] != "ports" or "in" not in words:
        raise CompareError(f"{path}: no port header")
    fields = []
    direction = None
    index = 1
    while index < len(words):
        if words[index] in ("out", "in"):
            direction = words[index]
            index += 1
            continue
        if direction is None or index + 1 >= len(words):
            raise CompareError(f"{path}: unparsed port header")
        fields.append((words[index], direction, int(words[index + 1])))
        index += 2
    return fields


def edges(path, clock):
    """Yield the fields of every line of one clock, then ('end', count)."""
    prefix = clock + " "
    end = None
    with open(path) as stream:
        stream.readline()
        for line in stream:
            if line.startswith(prefix):
                yield line.split()
            elif line.startswith("end "):
                end = line.split()
    if end is None:
        raise CompareError(f"{path}: no end line, the run was cut short")
    counts = dict(zip(end[1::2], end[2::2]))
    yield ["end", counts.get(clock, "?")]


def show(bits):
    if re.fullmatch(r"[01]+", bits):
        return f"{len(bits)}'h{int(bits, 2):0{(len(bits) + 3) // 4}x}"
    return f"{len(bits)}'b{bits}"


def compare_traces(case, paths, outputs, defined_only):
    """{clock: edges} when every output bit matches at every edge of both clocks, else the first difference."""
    count = len(outputs)
    names = [name for name, _, _ in outputs]
    valid_index = {index: names.index(QUALIFIED[name]) for index, name in enumerate(names) if name in QUALIFIED}
    counts = {}
    for clock in CLOCKS:
        reference = edges(paths[0], clock)
        current = edges(paths[1], clock)
        edge = 0
        while True:
            left = next(reference)
            right = next(current)
            if left[0] == "end" or right[0] == "end":
                if left[0] != "end" or right[0] != "end":
                    last = left if left[0] != "end" else right
                    return (f"{case['label']}: {clock} edge {edge + 1}: the reference has "
                            f"{'more' if left[0] != 'end' else 'fewer'} {clock} edges than the current RTL "
                            f"(next line at {last[2]} ps)")
                if left[1] != str(edge) or right[1] != str(edge):
                    return f"{case['label']}: {clock}: end counts {left[1]} and {right[1]}, {edge} edges read"
                if clock == "clk" and edge == 0:
                    return f"{case['label']}: no clk edge in either trace"
                counts[clock] = edge
                break
            edge += 1
            if len(left) < 3 + count or len(right) < 3 + count:
                return f"{case['label']}: {clock} edge {edge}: unparsed trace line"
            if left[1] != str(edge) or right[1] != str(edge):
                return f"{case['label']}: {clock} edge {edge}: edge numbers {left[1]} and {right[1]} in the traces"
            if left[2] != right[2]:
                return f"{case['label']}: {clock} edge {edge}: at {left[2]} ps in the reference, {right[2]} ps in the current RTL"
            if left[3:3 + count] == right[3:3 + count]:
                continue

            differences = []
            for index in range(count):
                ours, theirs = left[3 + index], right[3 + index]
                if ours == theirs:
                    continue
                if defined_only and index in valid_index:
                    valid = valid_index[index]
                    if left[3 + valid] != "1" and right[3 + valid] != "1":
                        continue
                differences.append(f"{names[index]} reference {show(ours)}, current {show(theirs)}")
            if differences:
                text = "\n".join(f"MISMATCH {case['label']}: {clock} edge {edge} at {left[2]} ps: {difference}"
                                 for difference in differences)
                return text
    return counts


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("signoff/paisley_mvr.toml"))
    parser.add_argument("--reference-rtl", type=pathlib.Path, required=True)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    parser.add_argument("--cells", nargs="+", default=[], help="kit cell models that the RTL instantiates")
    parser.add_argument("--recorder", type=pathlib.Path, default=pathlib.Path("tests/compare/port_recorder.sv"))
    parser.add_argument("--simulator", required=True, help="simulation command, to which the sources and plusargs are added")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--defined-only", action="store_true",
                        help="compare data outputs only while their valid is high")
    parser.add_argument("--keep-traces", action="store_true", help="keep the traces of matching cases")
    options = parser.parse_args()
    options.cells = [str(pathlib.Path(name).resolve()) for name in options.cells]
    started = time.monotonic()

    try:
        cases = read_cases(options.config)
        with open(options.config, "rb") as stream:
            design_path = tomllib.load(stream).get("design", "design.json")
        extra_plusargs = clock_plusargs(design_path)
        rtl = {}
        ports = {}
        for side, folder in zip(SIDES, (options.reference_rtl, options.rtl)):
            rtl[side] = [str(path.resolve()) for path in sorted(folder.glob("*.sv"))]
            if not rtl[side]:
                raise CompareError(f"{folder}: no RTL")
            ports[side] = top_ports(folder)
        for name in options.cells + [str(options.recorder)]:
            if not pathlib.Path(name).is_file():
                raise CompareError(f"{name} not found")
    except (OSError, CompareError, tomllib.TOMLDecodeError, json.JSONDecodeError, KeyError) as error:
        print(f"PORT COMPARE FAIL: {error}")
        return 1

    print(f"{len(cases)} cases, {options.jobs} at a time, reference RTL {options.reference_rtl}, current RTL {options.rtl}"
          f"{', data compared only while valid' if options.defined_only else ', every output bit at every edge'}")
    failures = []
    if ports["reference"] != ports["current"]:
        changed = sorted(set(ports["reference"].items()) ^ set(ports["current"].items()))
        failures.append("port list")
        print(f"FAIL the port lists of paisley_mvr differ in {changed}")

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {(side, case["name"]): pool.submit(simulate, side, case, options, rtl[side], extra_plusargs)
                   for case in cases for side in SIDES}
    runs = {}
    for key, future in futures.items():
        try:
            runs[key] = future.result()
        except OSError as error:
            runs[key] = {"trace": None, "problems": [f"did not run: {error}"], "seconds": 0.0}

    # COMPARISON
    totals = {clock: 0 for clock in CLOCKS}
    for case in cases:
        problems = []
        for side in SIDES:
            run = runs[(side, case["name"])]
            for problem in run["problems"]:
                problems.append(f"{side} run: {problem}" + (f" ({run['log']})" if run.get("log") else ""))
        paths = [runs[(side, case["name"])]["trace"] for side in SIDES]
        result = None
        try:
            for side, path in zip(SIDES, paths):
                if path is None or not path.is_file() or path.stat().st_size == 0:
                    raise CompareError(f"{side} trace {path} missing or empty")
            header = read_header(paths[0])
            if read_header(paths[1]) != header:
                raise CompareError("the two traces list different ports")
            traced = {name: direction for name, direction, _ in header}
            for name, direction in ports["current"].items():
                if name in CLOCKS:
                    continue
                if traced.get(name) != direction:
                    raise CompareError(f"port {name} ({direction}) of paisley_mvr is not in the trace")
            outputs = [field for field in header if field[1] == "out"]
            result = compare_traces(case, paths, outputs, options.defined_only)
        except (OSError, CompareError, ValueError) as error:
            problems.append(str(error))
        if isinstance(result, str):
            problems.append(result)

        seconds = " and ".join(f"{runs[(side, case['name'])]['seconds']:.1f}" for side in SIDES)
        if problems:
            failures.append(case["label"])
            print(f"FAIL {case['label']} ({seconds} s)")
            for problem in problems:
                print(f"  {problem}")
            continue
        for clock in CLOCKS:
            totals[clock] += result[clock]
        print(f"equal {case['label']}: {result['clk']} clk and {result['ring_clk']} ring_clk edges ({seconds} s)")
        if not options.keep_traces:
            for path in paths:
                path.unlink()

    wall = time.monotonic() - started
    if failures:
        print(f"PORT COMPARE FAIL: {len(failures)} failures in {len(cases)} cases ({wall:.0f} s)")
        return 1
    print(f"PORT COMPARE PASS: {len(cases)} cases, {totals['clk']} clk and {totals['ring_clk']} ring_clk edges, "
          f"every output equal{' while its valid is high' if options.defined_only else ''} ({wall:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
