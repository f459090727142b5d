from model.bench_channel import BenchChannel
from model.bench_runs import RUNS


# Front-end samples of the top testbench's workload run at seed 3, as the testbench drove them
def test_channel_matches_the_testbench():
    channel = BenchChannel(3)
    channel.pilots(45, 2048)
    channel.setup(2048, 64, 1000.0, 30.0)
    for b, (magnitude, angle) in enumerate([(1.0, 0.3), (0.8, 1.9), (1.25, -2.2), (0.9, 0.7)]):
        channel.set_branch_gain(b, magnitude, angle)
    samples = [channel.next() for _ in range(20003)]
    assert samples[0] == [(358, -289), (232, 313), (-608, 69), (419, -118)]
    assert samples[2] == [(-75, -197), (129, -42), (-64, 161), (-20, -117)]
    assert samples[20002] == [(498, 132), (-125, 403), (-439, -519), (375, 260)]


# Estimate words of the block in the testbench's workload run at seed 1, eight taps
def test_workload_words_match_the_block():
    result = RUNS["workload"](1, 8, windows=3).run()
    words = [(u.frequency, u.rate) for u in result.updates if not u.skipped]
    assert words == [(83947, -34419), (138855, -50733)]
