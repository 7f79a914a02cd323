import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
module = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.DOTALL)
if not module:
    sys.exit(f"drop_outputs: no module {args.top} in {args.netlist}")
ports = [name.strip() for name in module.group(1).split(",")]
body = module.group(2)

# The dropped outputs stay as wires, so whatever drives them is still in the netlist.
for port in args.port:
    if port not in ports:
        sys.exit(f"drop_outputs: {args.top} has no port {port}")
    ports.remove(port)
    body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", body)
    if count != 1:
        sys.exit(f"drop_outputs: {port} is no output of {args.top}")

header = f"module {args.top} ({', '.join(ports)});"
with open(args.output, "w") as handle:
    handle.write(text[:module.start()] + header + body + "endmodule" + text[module.end():])
