import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()

    # PORT LIST
    head = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in head.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:head.start(1)] + kept + text[head.end(1):]

    # DECLARATIONS
    for port in ports:
        text, count = re.subn(rf"^(\s*)(?:output|input)(\s+(?:\[[^]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
