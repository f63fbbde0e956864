import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--reset", required=True, help="instance whose output is the reset net, active low")
parser.add_argument("--gate", action="append", required=True, help="clock gate instance that loses the reset term")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()


def block(instance):
    match = re.search(r"^\s*\S+\s+\\" + re.escape(instance) + r"\s+\(\n(.*?)\n\s*\);", text, re.M | re.S)
    if not match:
        sys.exit(f"gate_without_reset: no instance {instance} in {arguments.netlist}")
    return match


reset_net = re.search(r"\.Y\(([^()]+?)\s*\)", block(arguments.reset).group(1))
if not reset_net:
    sys.exit(f"gate_without_reset: {arguments.reset} drives no net on Y")

# each gate's enable is masked with the reset net, so that it is closed while the reset is asserted; its own
# term opens it no sooner than it would without the reset in the enable, because every load condition of these
# registers waits for the end of the reset
additions = []
for count, gate in enumerate(arguments.gate):
    match = block(gate)
    enable = re.search(r"\.ENA\(([^()]+?)\s*\)", match.group(1))
    if not enable:
        sys.exit(f"gate_without_reset: {gate} has no ENA")
    masked = f"reset_x_fault_{count}"
    body = match.group(1).replace(enable.group(0), f".ENA({masked})")
    text = text[:match.start(1)] + body + text[match.end(1):]
    additions.append(f"  wire {masked};\n"
                     f"  assign {masked} = {enable.group(1).strip()} & {reset_net.group(1).strip()};\n")
    print(f"{gate}: enable {enable.group(1).strip()} closed while {reset_net.group(1).strip()} is low")

end = text.rfind("endmodule")
text = text[:end] + "".join(additions) + text[end:]
with open(arguments.output, "w") as output:
    output.write(text)
