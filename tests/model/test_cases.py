from model.make_cases import CASES, CASES_DIR


def test_case_files_are_current():
    stale = []
    for name, build in CASES.items():
        path = CASES_DIR / f"{name}.hex"
        if not path.exists() or path.read_text().splitlines() != build().lines():
            stale.append(name)
    assert stale == [], f"case files differ from the generator: {stale}"


def test_sweep_traces_every_offset():
    offsets = set()
    for line in CASES["sweep"]().lines()[1:]:
        if line.startswith("04"):
            offsets.add(int(line[4:], 16) >> 32 & 7)
    assert offsets == set(range(8))
