"""Port-only modules of the kit's cells and macros, for RTL lint."""

import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b[^;]*;", re.M)


def stubs(text):
    for match in MODULE.finditer(text):
        name, ports = match.group(1), " ".join(match.group(2).split())
        body = text[match.end():text.find("endmodule", match.end())]
        declarations = [" ".join(line.group(0).split()) for line in DECLARATION.finditer(body)]
        yield f"module {name} ({ports});\n" + "".join(f"  {line}\n" for line in declarations) + "endmodule\n"


def main(output, models):
    seen = set()
    with open(output, "w") as out:
        for model in models:
            with open(model) as source:
                for stub in stubs(source.read()):
                    name = stub.split()[1]
                    if name not in seen:
                        seen.add(name)
                        out.write(stub)
    if not seen:
        sys.exit(f"no modules in {' '.join(models)}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
