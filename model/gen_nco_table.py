import argparse
import math

TABLE_SIZE = 256
AMPLITUDE = 32767


def quarter_sine():
    return [math.floor(AMPLITUDE * math.sin((math.pi / 2) * (k + 0.5) / TABLE_SIZE) + 0.5)
            for k in range(TABLE_SIZE)]


def case_items(values):
    return [f"      8'd{index}: quarter_sine = 15'd{value};" for index, value in enumerate(values)]


def main():
    parser = argparse.ArgumentParser(description="Print the NCO quarter-wave table as SystemVerilog case items.")
    parser.parse_args()
    print("\n".join(case_items(quarter_sine())))


if __name__ == "__main__":
    main()
