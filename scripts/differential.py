#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

REFERENCE = "reference"
MUTANT = "mutant"
DIFFERENCES_SHOWN = 8


class Failure(Exception):
    pass


def design_tag(design):
    stem = pathlib.Path(design).stem
    return "release-3-0" if stem == "design" else stem


def read_design(path):
    if not pathlib.Path(path).is_file():
        raise Failure(f"design description {path} is missing")
    design = json.loads(pathlib.Path(path).read_text())
    files = [pathlib.Path(name) for name in design["files"]]
    bench = design["bench"]
    needed = files + [pathlib.Path(name) for name in bench["files"]] + [pathlib.Path(name) for name in bench["data"]]
    missing = [str(name) for name in needed if not name.exists()]
    if missing:
        raise Failure(f"{path} names files that are missing: {' '.join(missing)}")
    names = [name.name for name in files]
    if len(set(names)) != len(names):
        raise Failure(f"{path} holds two RTL files of one name, which the copy under rtl/ cannot keep apart")
    if not bench["plusargs"]:
        raise Failure(f"{path} has no bench runs")
    return design, files


# COPIES
# Each copy keeps the file names under rtl/, so that a patch made against rtl/ applies with -p1
def make_copy(files, folder, patch):
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    for name in files:
        shutil.copyfile(name, folder / "rtl" / name.name)
    if patch is None:
        return
    with open(patch) as stream:
        result = subprocess.run(["patch", "-d", str(folder), "-p1", "--no-backup-if-mismatch", "-F", "3"],
                                stdin=stream, capture_output=True, text=True)
    (folder / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"{patch} does not apply: {(result.stdout + result.stderr).strip().splitlines()[-1]}")
    rejects = list(folder.rglob("*.rej"))
    if rejects:
        raise Failure(f"{patch} left rejects: {' '.join(str(name) for name in rejects)}")
    changed = [name.name for name in files if (folder / "rtl" / name.name).read_bytes() != name.read_bytes()]
    if not changed:
        raise Failure(f"{patch} changes no file of the description")


# Modules are renamed at their declaration and at every line that begins with an instance of them. Macros and
# kit cells are not declared in the RTL, so they keep their names and both copies share their models.
def rename_modules(folder, files, suffix):
    paths = [folder / "rtl" / name.name for name in files]
    texts = {path: path.read_text() for path in paths}
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, flags=re.MULTILINE))
    if not modules:
        raise Failure(f"no module declared in {folder}")
    pattern = "|".join(sorted(modules, key=len, reverse=True))
    declaration = re.compile(rf"^(\s*module\s+)({pattern})\b", flags=re.MULTILINE)
    instance = re.compile(rf"^(\s*)({pattern})(?=\s*(#|[A-Za-z_]\w*\s*[\(\[]))", flags=re.MULTILINE)
    label = re.compile(rf"^(\s*endmodule\s*:\s*)({pattern})\b", flags=re.MULTILINE)
    renamed = []
    for path, text in texts.items():
        for expression in (declaration, instance, label):
            text = expression.sub(lambda match: match.group(1) + match.group(2) + "_" + suffix, text)
        path.write_text(text)
        renamed.append(path)
    return modules, renamed


# WRAPPER
def top_header(text, top):
    match = re.search(rf"^\s*module\s+{top}\s*(#\s*\((?P<parameters>.*?)\)\s*)?\((?P<ports>.*?)\);", text,
                      flags=re.MULTILINE | re.DOTALL)
    if not match:
        raise Failure(f"no header of module {top} found")
    parameters = []
    for line in (match.group("parameters") or "").splitlines():
        line = line.strip().rstrip(",")
        if not line:
            continue
        found = re.fullmatch(r"parameter\s+(?:int\s+)?([A-Za-z_]\w*)\s*=\s*(.+)", line)
        if not found:
            raise Failure(f"parameter line of {top} not understood: {line}")
        parameters.append((line, found.group(1)))
    ports = []
    for line in match.group("ports").splitlines():
        line = re.sub(r"//.*", "", line).strip().rstrip(",")
        if not line:
            continue
        found = re.fullmatch(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*([A-Za-z_]\w*)", line)
        if not found:
            raise Failure(f"port line of {top} not understood: {line}")
        ports.append((found.group(1), found.group(2) or "", found.group(3)))
    if not any(direction == "output" for direction, _, _ in ports):
        raise Failure(f"module {top} has no output")
    return parameters, ports


def write_wrapper(path, top, parameters, ports, probes):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = []
    if parameters:
        lines.append(f"module {top} #(")
        lines.append(",\n".join(f"  {line}" for line, _ in parameters))
        lines.append(") (")
    else:
        lines.append(f"module {top} (")
    lines.append(",\n".join(f"  {direction} logic {width + ' ' if width else ''}{name}"
                            for direction, width, name in ports))
    lines.append(");")
    lines.append("")
    for width, name in outputs:
        lines.append(f"  logic {width + ' ' if width else ''}{name}_{MUTANT};")
    lines.append("")
    overrides = ", ".join(f".{name}({name})" for _, name in parameters)
    for suffix in (REFERENCE, MUTANT):
        header = f"  {top}_{suffix} #({overrides}) u_{suffix} (" if parameters else f"  {top}_{suffix} u_{suffix} ("
        lines.append(header)
        connections = []
        for direction, _, name in ports:
            signal = f"{name}_{MUTANT}" if direction == "output" and suffix == MUTANT else name
            connections.append(f"    .{name} ({signal})")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("  // PORT COMPARISON")
    lines.append("  // Only the first edge of each port that differs is printed and raised as an error, the rest are")
    lines.append("  // counted for the line at the end of the run.")
    for _, name in outputs:
        lines.append(f"  longint {name}_edges = 0;")
    lines.append("")
    lines.append("  function automatic void compare_ports();")
    for _, name in outputs:
        lines.append(f"    if ({name} !== {name}_{MUTANT}) begin")
        lines.append(f"      {name}_edges++;")
        lines.append(f"      if ({name}_edges == 1) begin")
        lines.append(f"        $display(\"DIFFERENCE at %0.3f ns: {name} reference %h mutant %h\", $realtime, "
                     f"{name}, {name}_{MUTANT});")
        lines.append(f"        $error(\"{name} of the mutant differs\");")
        lines.append("      end")
        lines.append("    end")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    #0;")
    lines.append("    compare_ports();")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(posedge clk or negedge clk or posedge ring_clk or negedge ring_clk) compare_ports();")
    lines.append("")
    if probes:
        lines.append("  // INTERNAL PROBES")
        lines.append("  // Edges of clk on which a named signal inside the two copies differs, to show that the mutant acts")
        for index, probe in enumerate(probes):
            lines.append(f"  longint probe_{index}_edges = 0;")
        lines.append("  always @(posedge clk) begin")
        for index, probe in enumerate(probes):
            lines.append(f"    if (u_{REFERENCE}.{probe} !== u_{MUTANT}.{probe}) probe_{index}_edges++;")
        lines.append("  end")
        lines.append("")
    lines.append("  final begin")
    for index, probe in enumerate(probes):
        lines.append(f"    $display(\"PROBE {probe} differs on %0d edges of clk\", probe_{index}_edges);")
    for _, name in outputs:
        lines.append(f"    if ({name}_edges > 0) $display(\"DIFFERENCE total: {name} differs on %0d edges\", "
                     f"{name}_edges);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return [name for _, name in outputs]


# BUILD AND RUNS
def build(design, files, patch, folder, threads, probes, log):
    reference = folder / REFERENCE
    mutant = folder / MUTANT
    make_copy(files, reference, None)
    make_copy(files, mutant, patch)
    top = design["top"]
    rename_modules(reference, files, REFERENCE)
    modules, _ = rename_modules(mutant, files, MUTANT)
    if top not in modules:
        raise Failure(f"the description's top {top} is not declared in its RTL")
    reference_text = "".join((reference / "rtl" / name.name).read_text() for name in files)
    parameters, ports = top_header(reference_text, f"{top}_{REFERENCE}")
    wrapper = folder / "wrapper.sv"
    outputs = write_wrapper(wrapper, top, parameters, ports, probes)
    models = sorted(pathlib.Path("tb/models").glob("*.sv"))
    if not models:
        raise Failure("no kit cell or macro models in tb/models")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
               "--top-module", design["bench"]["top"], "-o", "tb", "-Mdir", str(folder / "obj")]
    command += [str(reference / "rtl" / name.name) for name in files]
    command += [str(mutant / "rtl" / name.name) for name in files]
    command += [str(wrapper)] + [str(name) for name in models] + design["bench"]["files"]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    with open(folder / "build.log", "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "tb"
    if result.returncode != 0 or not binary.is_file():
        tail = (folder / "build.log").read_text().strip().splitlines()[-5:]
        raise Failure("build failed: " + " | ".join(tail))
    log(f"built with outputs compared: {' '.join(outputs)}")
    return binary


def judge(text, returncode):
    lines = text.splitlines()
    differences = [line for line in lines if line.startswith("DIFFERENCE")]
    if returncode == 124:
        return False, "time-out", differences
    verdicts = [line for line in lines if not line.startswith(("- ", "DIFFERENCE total", "PROBE "))]
    last = verdicts[-1] if verdicts else "no output"
    if differences:
        return False, f"DIFFERENCE, bench said {last}", differences
    if last != "BENCH PASS":
        return False, f"bench said {last} (exit {returncode})", differences
    return True, "BENCH PASS, no difference", differences


def run_all(design_path, patch, out, threads, timeout, probes):
    tag = design_tag(design_path)
    name = pathlib.Path(patch).stem
    folder = out / tag / name
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    started = time.monotonic()

    def log(message):
        lines.append(f"{name} {tag}: {message}")

    result = {"patch": name, "design": tag, "runs": 0, "planned": 0, "passed": 0, "differences": [],
              "failure": "", "build_s": 0.0, "runs_s": 0.0}
    try:
        design, files = read_design(design_path)
        result["planned"] = len(design["bench"]["plusargs"])
        if not pathlib.Path(patch).is_file():
            raise Failure(f"patch {patch} is missing")
        binary = build(design, files, patch, folder, threads, probes, log)
        result["build_s"] = time.monotonic() - started
        options = ["+verilator+rand+reset+0", "+verilator+error+limit+100", "+period_ns=0.904",
                   f"+cases={design['bench']['data'][0]}"]
        runs_started = time.monotonic()
        for plusarg in design["bench"]["plusargs"]:
            run_log = folder / (plusarg.lstrip("+").replace("=", "_").replace(",", "_") + ".log")
            run_started = time.monotonic()
            with open(run_log, "w") as stream:
                returncode = subprocess.run(["timeout", str(timeout), str(binary), plusarg] + options,
                                            stdout=stream, stderr=subprocess.STDOUT).returncode
            passed, verdict, differences = judge(run_log.read_text(errors="replace"), returncode)
            result["runs"] += 1
            result["passed"] += passed
            for line in differences:
                if not line.startswith("DIFFERENCE total"):
                    result["differences"].append(f"{plusarg} {line}")
            log(f"run {plusarg}: {'PASS' if passed else 'FAIL'} ({verdict}) in {time.monotonic() - run_started:.1f} s")
            for line in run_log.read_text(errors="replace").splitlines():
                if line.startswith("PROBE "):
                    lines.append(f"{line} [{name} {tag} {plusarg}]")
            for line in differences[:DIFFERENCES_SHOWN]:
                lines.append(f"{line} [{name} {tag} {plusarg}]")
        result["runs_s"] = time.monotonic() - runs_started
    except Failure as error:
        result["failure"] = str(error)
        log(f"FAILED: {error}")
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        result["failure"] = f"{type(error).__name__}: {error}"
        log(f"FAILED: {result['failure']}")
    ok = not result["failure"] and result["runs"] > 0 and result["passed"] == result["planned"]
    summary = "no port difference" if not result["differences"] else f"{len(result['differences'])} port differences"
    lines.append(f"VERDICT {name} {tag}: {'PASS' if ok else 'FAIL'}, {result['passed']} of "
                 f"{result['planned']} runs passed, {summary}, "
                 f"build {result['build_s']:.0f} s, runs {result['runs_s']:.0f} s"
                 + (f", {result['failure']}" if result["failure"] else ""))
    result["ok"] = ok
    (folder / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    return result, lines


def main():
    parser = argparse.ArgumentParser(description="Differential bench runs of RTL mutants against the unmutated RTL")
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--design", action="append", required=True)
    parser.add_argument("--out", default="build/differential")
    parser.add_argument("--parallel", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--probe", action="append", default=[],
                        help="a signal below the top, such as u_solver.busy, counted where the copies differ")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    pairs = [(design, patch) for patch in arguments.patches for design in arguments.design]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        futures = [pool.submit(run_all, design, patch, out, arguments.threads, arguments.timeout, arguments.probe)
                   for design, patch in pairs]
        for future in concurrent.futures.as_completed(futures):
            result, lines = future.result()
            results.append(result)
            print("\n".join(lines), flush=True)

    failed = [result for result in results if not result["ok"]]
    print(f"{len(results) - len(failed)} of {len(results)} patch and design pairs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
