import re
import sys

# The block settings load only when a block starts, though their gate opens on every work strobe
HOLD_ARM = re.compile(
    r"(always_ff @\(posedge block_clk\) begin\n)"
    r"[ \t]*if \(work_start && capture_next && !busy\) begin\n"
    r"(.*?\n)"
    r"[ \t]*end\n",
    re.S,
)


def drop_arm(match):
    body = re.sub(r"(?m)^  ", "", match.group(2))
    return match.group(1) + body


def main():
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    text, count = HOLD_ARM.subn(drop_arm, text)
    if count != 1:
        sys.exit(f"{source}: expected one hold arm around the block settings, found {count}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
