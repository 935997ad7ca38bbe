# =============================================================================
# checks.py    Record checks against the generated bursts
# =============================================================================

START_TOLERANCE     = 0.25e-3
FREQUENCY_TOLERANCE = 3.0
UNITS_PER_SECOND    = 230_400_000


def record_start(record):
    return record.seconds + record.fraction / UNITS_PER_SECOND


def record_frequency(record, sample_rate):
    return record.frequency * sample_rate / 2 ** 20


def frequency_offset(frequency, sample_rate):
    """Difference of two frequencies taken around the circle of the NCO word."""
    return (frequency + sample_rate / 2) % sample_rate - sample_rate / 2


def burst_start(burst, sample_rate, origin=0.0):
    """Time base value of the burst start. Sample 0 is strobed one period after reset."""
    return origin + burst.start + 1.0 / sample_rate


def record_problems(record, burst, sample_rate, red=False, origin=0.0,
                    start_tolerance=START_TOLERANCE, frequency_tolerance=FREQUENCY_TOLERANCE):
    """Differences between a record and the burst it should hold."""
    problems = []
    if record.bits != list(burst.message):
        errors = sum(a != b for a, b in zip(record.bits, burst.message))
        problems.append(f"{errors} bit errors, {len(record.bits)} of {len(burst.message)} bits")
    if record.long_message != burst.long_message:
        problems.append("long flag")
    if record.self_test != burst.self_test:
        problems.append("self-test flag")
    if record.red != red:
        problems.append("mode")
    if record.count != len(burst.message):
        problems.append(f"bit count {record.count}")
    start_error = record_start(record) - burst_start(burst, sample_rate, origin)
    if abs(start_error) > start_tolerance:
        problems.append(f"start time off by {start_error * 1e3:.3f} ms")
    message_middle = burst.start + burst.carrier + (24 + len(burst.message) / 2) / burst.bit_rate
    true_frequency = burst.frequency + burst.drift * message_middle
    frequency_error = frequency_offset(record_frequency(record, sample_rate) - true_frequency,
                                       sample_rate)
    if abs(frequency_error) > frequency_tolerance:
        problems.append(f"mean frequency off by {frequency_error:.2f} Hz")
    return problems


def match_records(records, bursts, sample_rate, red=False, origin=0.0):
    """Pairs each record with the burst nearest in frequency, returning problems."""
    problems = []
    matched = set()
    for record in records:
        frequency = record_frequency(record, sample_rate)
        index = min(range(len(bursts)),
                    key=lambda k: abs(frequency_offset(bursts[k].frequency - frequency, sample_rate)))
        if index in matched:
            problems.append(f"second record for the burst at {bursts[index].frequency:.1f} Hz")
            continue
        matched.add(index)
        problems += [f"{bursts[index].frequency:.1f} Hz: {p}"
                     for p in record_problems(record, bursts[index], sample_rate, red, origin)]
    problems += [f"no record for the burst at {bursts[k].frequency:.1f} Hz"
                 for k in range(len(bursts)) if k not in matched]
    return problems
