from functools import lru_cache

MAX_LOG2 = 16
COEF_BITS = 28

# 28-bit primes with q = 1 mod 2^17, so every length from 256 to 65,536 points has its negacyclic root.
# The set holds the largest such prime and the smallest one above 2^27.
MODULI = (268_042_241, 134_348_801, 265_420_801, 263_454_721)

# Odd moduli with ones in bits 1 to 16, which the set above never has. They have no 512th root of
# unity, so a primitive root stands in for psi and the stages compute no transform. Their twiddle
# pairs are still those of the modulus, which is all that the engine uses.
STAND_IN_MODULI = (134_479_871, 268_435_399)


def is_prime(value):
    if value < 2:
        return False
    for small in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37):
        if value % small == 0:
            return value == small
    odd = value - 1
    shift = 0
    while odd % 2 == 0:
        odd //= 2
        shift += 1
    # deterministic Miller-Rabin bases for values below 3.3e24
    for base in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41):
        x = pow(base, odd, value)
        if x in (1, value - 1):
            continue
        for _ in range(shift - 1):
            x = x * x % value
            if x == value - 1:
                break
        else:
            return False
    return True


def prime_factors(value):
    factors = []
    divisor = 2
    while divisor * divisor <= value:
        if value % divisor == 0:
            factors.append(divisor)
            while value % divisor == 0:
                value //= divisor
        divisor += 1
    if value > 1:
        factors.append(value)
    return factors


@lru_cache(maxsize=None)
def primitive_root(q):
    factors = prime_factors(q - 1)
    for candidate in range(2, q):
        if all(pow(candidate, (q - 1) // f, q) != 1 for f in factors):
            return candidate
    raise ValueError(f"no primitive root for {q}")


@lru_cache(maxsize=None)
def psi_root(q, log2n):
    """Primitive 2N-th root of unity, taken as a power of the one for N = 65,536."""
    if q in STAND_IN_MODULI:
        return pow(primitive_root(q), 1 << (MAX_LOG2 - log2n), q)
    if (q - 1) % (1 << (MAX_LOG2 + 1)):
        raise ValueError(f"{q} is not 1 mod 2^{MAX_LOG2 + 1}")
    psi_max = pow(primitive_root(q), (q - 1) >> (MAX_LOG2 + 1), q)
    return pow(psi_max, 1 << (MAX_LOG2 - log2n), q)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def rev8(value):
    return bit_reverse(value, 8)


def shoup_pair(w, q):
    return w, (w << 32) // q


def shoup_mul(b, w, w_shoup, q):
    quotient = (w_shoup * b) >> 32
    t = w * b - quotient * q
    if t >= q:
        t -= q
    return t


def pack_pair(w, q):
    w, w_shoup = shoup_pair(w, q)
    return (w_shoup << 32) | w


def unpack_pair(word):
    return word & 0x0FFF_FFFF, word >> 32


def modulus_valid(q):
    """Range rule of the configuration beat: a 28-bit odd value with bit 27 set."""
    return (q >> 27) == 1 and (q & 1) == 1


def check_moduli():
    lines = []
    ok = True
    for q in MODULI:
        g = primitive_root(q)
        psi = psi_root(q, MAX_LOG2)
        good = (is_prime(q) and q < (1 << COEF_BITS) and q >= (1 << (COEF_BITS - 1))
                and (q - 1) % (1 << 17) == 0 and pow(psi, 1 << 16, q) == q - 1)
        ok &= good
        lines.append(f"q = {q} = {(q - 1) >> 17} * 2^17 + 1  prime {is_prime(q)}  "
                     f"generator {g}  psi(65536) = {psi}  psi^65536 = -1: {pow(psi, 1 << 16, q) == q - 1}")
    return ok, lines
