"""Register copies that the 90 MHz grade keeps beside its lanes, counted in a
netlist: every copy that the RTL writes must be there as a flop of its own.

    python3 flow/check_copies.py NETLIST.v
"""
import re
import sys

# copies by name, with the count that the RTL writes: four lane groups of
# four word-A lanes, two word-B lanes and two half lanes; bank 0 receives no
# hand-off, and only banks 1 and 2 shift the serial hand-off
EXPECTED = {
    r"u_array\.u_lanes\d\.g_full\[\d\]\.step_copy_q": 16,
    r"u_array\.u_lanes\d\.g_full\[\d\]\.first_copy_q": 16,
    r"u_array\.u_lanes\d\.g_full\[\d\]\.g_inject\.inject_copy_q": 12,
    r"u_array\.u_lanes\d\.g_word_b\.g_lane\[\d\]\.step_copy_q": 8,
    r"u_array\.u_lanes\d\.g_word_b\.g_lane\[\d\]\.first_copy_q": 8,
    r"u_array\.u_lanes\d\.g_word_b\.g_lane\[\d\]\.g_inject\.inject_copy_q": 6,
    r"u_array\.u_lanes\d\.g_half\[\d\]\.step_copy_q": 8,
    r"u_array\.u_lanes\d\.g_half\[\d\]\.first_copy_q": 8,
    r"u_array\.u_lanes\d\.g_half\[\d\]\.inject_copy_q": 8,
    r"u_array\.u_lanes\d\.g_handoff_flags\.full_capture_copy_q": 3,
    r"u_array\.u_lanes\d\.g_word_b\.g_handoff_b_flags\.full_capture_b_copy_q": 3,
    r"u_array\.u_lanes\d\.g_serial_flags\.serial_shift_copy_q": 2,
    r"u_array\.u_lanes\d\.g_word_b\.load_b_copy_q": 4,
    r"u_array\.u_lanes\d\.g_word_b\.select_b_high_copy_q": 4,
    r"u_array\.u_lanes\d\.half_capture_copy_q": 4,
    r"u_array\.u_lanes\d\.select_h_high_copy_q": 4,
    r"u_array\.u_lanes\d\.energy_valid_copy_q": 4,
    r"u_array\.u_lanes\d\.energy_first_copy_q": 4,
    r"u_array\.u_lanes\d\.g_energy_receive\.energy_inject_copy_q": 3,
    r"u_array\.u_lanes\d\.g_energy_receive\.energy_capture_copy_q": 3,
    r"u_array\.u_energy_final\.load_copy_q": 1,
    r"u_array\.u_energy_final\.select_half_copy_q": 1,
}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"check_copies: {error}")

    # flop instances by name, escaped names unescaped
    flops = set()
    for match in re.finditer(r"^\s*sky130_fd_sc_hd__s?df\w+\s+(\\\S+|\S+)\s*\(", text, re.M):
        name = match.group(1).lstrip("\\").replace("\\", "")
        flops.add(re.sub(r"\$.*", "", name))
    if not flops:
        sys.exit(f"check_copies: no flops in {sys.argv[1]}")

    faults = 0
    for pattern, count in EXPECTED.items():
        found = sum(1 for name in flops if re.fullmatch(pattern, name))
        status = "ok" if found == count else "MISS"
        if found != count:
            faults += 1
        print(f"check_copies: {status} {found} of {count} {pattern}")
    total = sum(EXPECTED.values())
    print(f"check_copies: {len(EXPECTED) - faults} of {len(EXPECTED)} kinds of copy complete ({total} copies expected)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
