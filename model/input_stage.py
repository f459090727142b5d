"""Front-end input stage."""


def input_sample(valid, value_i, value_q):
    """One quarter slot: (i, q, flagged). A slot without valid enters as zero."""
    if valid:
        return value_i, value_q, False
    return 0, 0, True
