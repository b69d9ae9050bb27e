from .arith import bit_reverse, psi_root


def twiddle_forward(q, log2n, index):
    """Cooley-Tukey twiddle psi^brv(index) for group table index 2^s + i."""
    psi = psi_root(q, log2n)
    return pow(psi, bit_reverse(index, log2n), q)


def twiddle_inverse(q, log2n, index):
    """Gentleman-Sande twiddle psi^-brv(index) for group table index N/2^(r+1) + i."""
    psi_inv = pow(psi_root(q, log2n), -1, q)
    return pow(psi_inv, bit_reverse(index, log2n), q)


def twiddle_tables(q, log2n):
    n = 1 << log2n
    psi = psi_root(q, log2n)
    psi_inv = pow(psi, -1, q)
    forward = [0] * n
    inverse = [0] * n
    power = 1
    power_inv = 1
    for exponent in range(n):
        index = bit_reverse(exponent, log2n)
        forward[index] = power
        inverse[index] = power_inv
        power = power * psi % q
        power_inv = power_inv * psi_inv % q
    return forward, inverse


def forward_stages(values, q, log2n, first, last, tables=None):
    """Cooley-Tukey stages first..last-1 in place, natural in, bit-reversed out after all log2n stages."""
    forward = (tables or twiddle_tables(q, log2n))[0]
    n = 1 << log2n
    for stage in range(first, last):
        half = n >> (stage + 1)
        for group in range(1 << stage):
            w = forward[(1 << stage) + group]
            base = 2 * group * half
            for j in range(base, base + half):
                a = values[j]
                t = values[j + half] * w % q
                values[j] = (a + t) % q
                values[j + half] = (a - t) % q
    return values


def inverse_stages(values, q, log2n, first, last, tables=None):
    """Gentleman-Sande stages first..last-1 in place, bit-reversed in, natural out, no 1/N scaling."""
    inverse = (tables or twiddle_tables(q, log2n))[1]
    n = 1 << log2n
    for stage in range(first, last):
        half = 1 << stage
        groups = n >> (stage + 1)
        for group in range(groups):
            w = inverse[groups + group]
            base = 2 * group * half
            for j in range(base, base + half):
                a = values[j]
                b = values[j + half]
                values[j] = (a + b) % q
                values[j + half] = (a - b) * w % q
    return values


def ntt_forward(values, q, log2n, tables=None):
    return forward_stages(list(values), q, log2n, 0, log2n, tables)


def ntt_inverse(values, q, log2n, tables=None):
    return inverse_stages(list(values), q, log2n, 0, log2n, tables)


def reference_forward(values, q, log2n):
    """Plain O(N^2) evaluation at psi^(2k+1), written in bit-reversed order."""
    n = 1 << log2n
    psi = psi_root(q, log2n)
    result = [0] * n
    for k in range(n):
        point = pow(psi, 2 * k + 1, q)
        total = 0
        for coefficient in reversed(values):
            total = (total * point + coefficient) % q
        result[bit_reverse(k, log2n)] = total
    return result


def reference_inverse(values, q, log2n):
    """Plain O(N^2) inverse of reference_forward, scaled by N."""
    n = 1 << log2n
    psi_inv = pow(psi_root(q, log2n), -1, q)
    spectrum = [values[bit_reverse(k, log2n)] for k in range(n)]
    result = []
    for j in range(n):
        total = 0
        step = pow(psi_inv, j, q)
        for k in range(n):
            total = (total + spectrum[k] * pow(step, 2 * k + 1, q)) % q
        result.append(total)
    return result


def _dft(values, omega, q):
    n = len(values)
    if n == 1:
        return list(values)
    even = _dft(values[0::2], omega * omega % q, q)
    odd = _dft(values[1::2], omega * omega % q, q)
    result = [0] * n
    factor = 1
    for k in range(n // 2):
        t = factor * odd[k] % q
        result[k] = (even[k] + t) % q
        result[k + n // 2] = (even[k] - t) % q
        factor = factor * omega % q
    return result


def recursive_forward(values, q, log2n):
    """Decimation-in-time recursion on the psi-twisted input, independent of the in-place loops."""
    n = 1 << log2n
    psi = psi_root(q, log2n)
    twisted = [values[j] * pow(psi, j, q) % q for j in range(n)]
    spectrum = _dft(twisted, psi * psi % q, q)
    result = [0] * n
    for k in range(n):
        result[bit_reverse(k, log2n)] = spectrum[k]
    return result


def recursive_inverse(values, q, log2n):
    n = 1 << log2n
    psi_inv = pow(psi_root(q, log2n), -1, q)
    spectrum = [values[bit_reverse(k, log2n)] for k in range(n)]
    natural = _dft(spectrum, psi_inv * psi_inv % q, q)
    return [natural[j] * pow(psi_inv, j, q) % q for j in range(n)]
