import json
import subprocess
from pathlib import Path


class Netlist:
    """A flat gate netlist as Yosys reads it, with the driver of every bit."""

    def __init__(self, path, setup, work):
        libraries = Path(setup, "libs_WC.txt").read_text().split()
        reads = " ".join(f"read_liberty -lib {library};" for library in libraries)
        written = Path(work, "netlist.json")
        result = subprocess.run(["yosys", "-q", "-p", f"{reads} read_verilog {path}; hierarchy -top rebun_oct; "
                                 f"write_json {written}"], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"yosys cannot read {path}: {result.stderr[-2000:]}")
        module = json.loads(written.read_text())["modules"]["rebun_oct"]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.kinds = {}
        for line in Path(setup, "cell_kinds.tsv").read_text().splitlines():
            if "\t" in line:
                name, kind = line.split("\t")[:2]
                self.kinds[name] = kind.strip()
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", self.port_name(name, index))
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = ("cell", name, pin)

    def port_name(self, name, index):
        return f"{name}[{index}]" if len(self.ports[name]["bits"]) > 1 else name

    def port_bit(self, name, index=0):
        return self.ports[name]["bits"][index]

    def kind(self, cell_name):
        return self.kinds.get(self.cells[cell_name]["type"], "")

    def pin(self, cell_name, pin):
        return self.cells[cell_name]["connections"][pin][0]

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return [(pin, bit) for pin, direction in cell.get("port_directions", {}).items() if direction == "input"
                for bit in cell["connections"][pin]]

    def back(self, bit, through=("buffer", "inverter")):
        """The source of a bit through buffers and inverters, and the inversions on the way."""
        inversions = 0
        while True:
            if isinstance(bit, str):
                return ("constant", bit), inversions
            source = self.driver.get(bit)
            if source is None or source[0] == "port":
                return source or ("undriven",), inversions
            kind = self.kind(source[1])
            if kind not in through:
                return source, inversions
            inversions += kind == "inverter"
            bit = self.pin(source[1], "CLK" if kind == "clock_gate" else "A")

    def describe(self, source):
        if source[0] == "cell":
            return f"{self.cells[source[1]]['type']} {plain(source[1])}/{source[2]}"
        return " ".join(source)


def plain(name):
    return name.replace("\\", "")
