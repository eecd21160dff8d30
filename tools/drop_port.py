import re
import sys


def main():
    # The output becomes an inner wire, for a proof that leaves the port out.
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names and f"\\{port} " not in names:
        sys.exit(f"drop_port: {port} is no port of {source}")
    kept = ", ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")
    open(target, "w").write(text)


main()
