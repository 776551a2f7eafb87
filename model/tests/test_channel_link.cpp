// Link stimulus through serial pins and back through the decoders
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "pnt/final_path.hpp"
#include "pnt/link.hpp"

#include "test.hpp"

using namespace pnt;

constexpr double kBitPeriod = 1e12 / kLaneBitRate;

static std::vector<ReceiveVector> channel_output(int count, int mode)
{
    ChannelConfig config;
    config.snr_db = 25.0;
    config.seed = 3;
    Channel channel(config);
    Transmitter transmitter(AirFrame(1024, 32), mode, 8);
    std::vector<ReceiveVector> vectors;
    for (int k = 0; k < count; ++k)
        vectors.push_back(channel.pass(transmitter.next()));
    return vectors;
}

// sample every lane at the centre of its own bits, as a centred receiver does
template <typename Decoder>
static void sample(const SerialDriver& driver, const std::array<double, kLanes>& delay, Decoder& decoder)
{
    const int64_t bits = driver.bits() + 4 * kWordBits;
    for (int64_t k = 0; k < bits; ++k) {
        const double centre = driver.time_of(double(k) + 0.5);
        std::array<uint8_t, kLanes> levels;
        for (int lane = 0; lane < kLanes; ++lane)
            levels[size_t(lane)] = uint8_t(driver.data(lane, centre + delay[size_t(lane)]));
        decoder.push(levels);
    }
}

static bool same_symbols(const std::vector<std::array<int, 2>>& got, const std::vector<ReceiveVector>& sent,
                         int stream)
{
    if (got.size() != sent.size())
        return false;
    for (size_t k = 0; k < got.size(); ++k)
        if (got[k][0] != sent[k].i[stream] || got[k][1] != sent[k].q[stream])
            return false;
    return true;
}

PNT_TEST(channel_receive_round_trip)
{
    for (int mode : {1, 6}) {
        const auto vectors = channel_output(3000, mode);
        std::array<LinkTiming, 2> timing;
        timing[0].symbol_ppm = 40.0;
        timing[0].word_clock_ppm = -100.0;
        timing[0].first_slot = 5;
        timing[0].first_credit = 0.3;
        timing[1].symbol_ppm = 40.0;
        timing[1].word_clock_ppm = 100.0;
        timing[1].first_slot = 11;
        timing[1].lead_words = 300;

        std::array<ReceiveLinkSymbols, 2> seen;
        for (int link = 0; link < 2; ++link) {
            std::vector<PolarizationPair> pairs;
            for (const auto& vector : vectors)
                pairs.push_back(link_pair(vector, link));
            const auto words = encode_receive_link(pairs, timing[size_t(link)]);

            // word-level view, as the receiver model takes it
            seen[size_t(link)] = decode_receive_link(words);
            EXPECT(same_symbols(seen[size_t(link)].h, vectors, 2 * link));
            EXPECT(same_symbols(seen[size_t(link)].v, vectors, 2 * link + 1));
            EXPECT(seen[size_t(link)].training_errors == 0 && seen[size_t(link)].format_errors == 0);

            // share of data slots used: 80 MBd against 80.357 M slots/s
            int64_t data = 0, used = 0;
            for (const auto& word : words)
                if (word.slot != 0 && word.symbol >= 0)
                    ++used;
            for (size_t k = size_t(timing[size_t(link)].lead_words); k < words.size() - kSuperframe; ++k)
                data += words[k].slot != 0;
            const double expected = 80e6 * (1 + 1e-6 * timing[size_t(link)].symbol_ppm) * 7 * 16 /
                                    (600e6 * (1 + 1e-6 * timing[size_t(link)].word_clock_ppm) * 15);
            EXPECT(std::fabs(double(used) / double(data) - expected) < 2e-3);

            // pins with sub-bit delays, whole-word skews and a drifting clock
            SerialDriver driver(words);
            driver.set_clock_offset(link == 0 ? 100.0 : -80.0, 30.0);
            std::array<double, kLanes> delay;
            for (int lane = 0; lane < kLanes; ++lane) {
                delay[size_t(lane)] = (lane * 1.37 + link * 0.6) * kBitPeriod;
                driver.set_lane_delay(lane, delay[size_t(lane)]);
                driver.set_word_skew(lane, (lane * 5 + link) % 3);
            }
            ReceiveLinkDecoder decoder;
            sample(driver, delay, decoder);
            EXPECT(decoder.aligned());
            EXPECT(decoder.training_errors() == 0);
            EXPECT(same_symbols(decoder.symbols().h, vectors, 2 * link));
            EXPECT(same_symbols(decoder.symbols().v, vectors, 2 * link + 1));
        }

        // the datapath pairs links A and B into the original vectors
        const auto paired = pair_links(seen[0], seen[1]);
        EXPECT(paired.size() == vectors.size());
        bool equal = paired.size() == vectors.size();
        for (size_t k = 0; equal && k < paired.size(); ++k)
            equal = paired[k].i == vectors[k].i && paired[k].q == vectors[k].q;
        EXPECT(equal);
    }
}

PNT_TEST(channel_clock_pin)
{
    std::vector<LinkWord> words(64);
    SerialDriver centred(words, true), edged(words, false);
    int centre_edges = 0, wrong_place = 0;
    int previous = centred.clock(0.0);
    for (double t = 0.0; t < 200 * kBitPeriod; t += kBitPeriod / 16) {
        const int level = centred.clock(t);
        if (level != previous) {
            ++centre_edges;
            const double fraction = centred.position(t) - std::floor(centred.position(t));
            wrong_place += std::fabs(fraction - 0.5) > 0.07;
        }
        previous = level;
    }
    EXPECT(centre_edges >= 199 && centre_edges <= 201);
    EXPECT(wrong_place == 0);

    // edge-aligned clock is high through even bits, as the pattern 1010
    EXPECT(edged.clock(0.2 * kBitPeriod) == 1);
    EXPECT(edged.clock(1.2 * kBitPeriod) == 0);
    EXPECT(edged.clock(2.5 * kBitPeriod) == 1);
}

PNT_TEST(channel_injected_errors)
{
    const auto vectors = channel_output(600, 4);
    std::vector<PolarizationPair> pairs;
    for (const auto& vector : vectors)
        pairs.push_back(link_pair(vector, 0));
    LinkTiming timing;
    auto words = encode_receive_link(pairs, timing);

    // bit 3 of lane 1 is I[3] of polarization H
    int64_t target = -1;
    for (size_t k = 0; k < words.size(); ++k)
        if (words[k].symbol == 250)
            target = int64_t(k);
    EXPECT(target >= 0);
    flip_bit(words, target, 1, 3);

    const auto seen = decode_receive_link(words);
    EXPECT(seen.h.size() == vectors.size());
    int differ = 0;
    for (size_t k = 0; k < seen.h.size(); ++k)
        differ += seen.h[k][0] != vectors[k].i[0] || seen.h[k][1] != vectors[k].q[0];
    EXPECT(differ == 1);
    EXPECT(((seen.h[250][0] ^ vectors[250].i[0]) & 0xFFF) == 8);

    // the pins carry the same flipped bit
    SerialDriver driver(words);
    std::array<double, kLanes> delay{};
    ReceiveLinkDecoder decoder;
    sample(driver, delay, decoder);
    EXPECT(decoder.symbols().h == seen.h);
    EXPECT(decoder.symbols().v == seen.v);

    // one bad training word is counted and keeps the alignment
    auto training = words;
    for (size_t k = 400; k < training.size(); ++k)
        if (training[k].slot == 0) {
            flip_bit(training, int64_t(k), 6, 0);
            break;
        }
    SerialDriver bad(training);
    ReceiveLinkDecoder counted;
    sample(bad, delay, counted);
    EXPECT(counted.training_errors() == 1);
    EXPECT(counted.symbols().h == seen.h);
}

PNT_TEST(channel_transmit_round_trip)
{
    // entries as the final path writes them: a header per frame, then the
    // frame's data symbols, some of them invalid, with frame start on the
    // first one
    RandomSource random(12);
    std::vector<std::array<OutputSymbol, kStreams>> sent;
    for (int k = 0; k < 2500; ++k) {
        std::array<OutputSymbol, kStreams> vector;
        const int position = k % 900;
        const int64_t block = 250 + k / 900;
        for (auto& symbol : vector) {
            if (position == 0) {
                symbol.kind = SlotKind::header;
                symbol.label = header_word(1 + int(block % 7), block);
            } else {
                symbol.kind = position % 37 == 0 ? SlotKind::idle : SlotKind::label;
                symbol.label = symbol.kind == SlotKind::label ? int(random.below(4096)) : 0;
                symbol.frame_start = position == 1;
            }
        }
        sent.push_back(vector);
    }

    // what leaves valid: every header and every valid label, since the
    // first header comes after the guard
    std::vector<DecodedLabel> expected;
    for (const auto& vector : sent)
        if (vector[0].kind != SlotKind::idle) {
            DecodedLabel entry;
            entry.kind = vector[0].kind;
            entry.frame_start = vector[0].frame_start;
            expected.push_back(entry);
        }

    for (double ppm : {-100.0, 0.0, 100.0}) {
        LinkTiming timing;
        timing.word_clock_ppm = ppm;
        timing.first_slot = 9;
        timing.lead_words = (TransmitLinkEncoder::kGuardSuperframes + 2) * kSuperframe;
        TransmitLinkEncoder encoder(timing);
        for (const auto& vector : sent)
            encoder.push(vector);
        std::vector<LinkWord> words;
        while (encoder.pending() > 0)
            words.push_back(encoder.next_word());
        for (int k = 0; k < 2 * kSuperframe; ++k)
            words.push_back(encoder.next_word());

        SerialDriver driver(words, false);
        driver.set_clock_offset(ppm, -20.0);
        std::array<double, kLanes> delay;
        for (int lane = 0; lane < kLanes; ++lane) {
            delay[size_t(lane)] = (0.55 + 0.9 * lane) * kBitPeriod;
            driver.set_lane_delay(lane, delay[size_t(lane)]);
            driver.set_word_skew(lane, lane % 3);
        }
        TransmitLinkDecoder decoder;
        sample(driver, delay, decoder);
        EXPECT(decoder.aligned());
        EXPECT(decoder.training_errors() == 0);
        EXPECT(decoder.idle_errors() == 0);
        for (int s = 0; s < kStreams; ++s) {
            const auto& got = decoder.symbols(s);
            EXPECT_EQ(got.size(), expected.size());
            bool equal = got.size() == expected.size();
            size_t k = 0;
            for (const auto& vector : sent) {
                if (!equal || vector[0].kind == SlotKind::idle)
                    continue;
                equal = got[k].kind == expected[k].kind && got[k].label == vector[size_t(s)].label &&
                        got[k].frame_start == expected[k].frame_start;
                ++k;
            }
            EXPECT(equal);
        }
    }
}

namespace {

// the transmit encoder word by word, with its slots read back directly
struct Framer {
    TransmitLinkEncoder encoder;
    int64_t words = 0;
    int64_t training = 0;

    explicit Framer(int lead_words) : encoder(timing(lead_words)) {}

    static LinkTiming timing(int lead_words)
    {
        LinkTiming result;
        result.lead_words = lead_words;
        return result;
    }

    void header(int64_t block) { encoder.push(entry(SlotKind::header, header_word(3, block))); }
    void label(int value) { encoder.push(entry(SlotKind::label, value)); }

    static std::array<OutputSymbol, kStreams> entry(SlotKind kind, int value)
    {
        std::array<OutputSymbol, kStreams> vector;
        for (auto& symbol : vector) {
            symbol.kind = kind;
            symbol.label = value;
        }
        return vector;
    }

    // the kinds that leave until the queue is empty: 'L' label, 'H' header,
    // '.' idle slot that carried an entry
    std::string drain()
    {
        std::string kinds;
        while (encoder.pending() > 0) {
            const size_t before = encoder.pending();
            const LinkWord word = next();
            if (encoder.pending() == before)
                continue;
            const bool valid = word.lanes[0] & 0x40;
            const bool frame_start = word.lanes[1] & 0x40;
            kinds += valid ? 'L' : frame_start ? 'H' : '.';
        }
        return kinds;
    }

    LinkWord next()
    {
        const LinkWord word = encoder.next_word();
        ++words;
        training += word.slot == 0;
        return word;
    }

    // empty slots, none of which may carry anything
    bool starve(int64_t count)
    {
        bool quiet = true;
        for (int64_t k = 0; k < count; ++k) {
            const LinkWord word = next();
            if (word.slot != 0)
                for (uint8_t lane : word.lanes)
                    quiet = quiet && lane == 0;
        }
        return quiet;
    }

    void pass_guard()
    {
        while (training <= TransmitLinkEncoder::kGuardSuperframes)
            next();
    }
};

}  // namespace

// The header-sent flag: a header sets it after the guard, idle, a transmit
// reset, a FIFO reset and a refused entry clear it, and an empty FIFO keeps it
PNT_TEST(channel_transmit_header_flag)
{
    // a header inside the first 32 superframes goes out but sets nothing
    Framer framer(0);
    framer.header(1);
    framer.label(5);
    framer.label(6);
    EXPECT_EQ(framer.drain(), std::string("H.."));
    EXPECT(!framer.encoder.header_sent());
    framer.pass_guard();
    framer.header(2);
    framer.label(7);
    framer.label(8);
    EXPECT_EQ(framer.drain(), std::string("HLL"));
    EXPECT(framer.encoder.header_sent());

    // an empty FIFO keeps the flag
    EXPECT(framer.starve(600));
    framer.label(9);
    EXPECT_EQ(framer.drain(), std::string("L"));

    // idle clears it, and the entries taken during idle send nothing
    framer.encoder.set_idle(true);
    framer.header(3);
    framer.label(10);
    EXPECT_EQ(framer.drain(), std::string(".."));
    framer.encoder.set_idle(false);
    framer.label(11);
    framer.header(4);
    framer.label(12);
    EXPECT_EQ(framer.drain(), std::string(".HL"));

    // a refused entry marks the next one, which is sent after the clear
    framer.encoder.refuse();
    framer.label(13);
    framer.label(14);
    framer.header(5);
    framer.label(15);
    EXPECT_EQ(framer.drain(), std::string("..HL"));

    // a marked header clears and sets again
    framer.encoder.refuse();
    framer.header(6);
    framer.label(16);
    EXPECT_EQ(framer.drain(), std::string("HL"));

    // a FIFO reset from the datapath side loses the queue and marks the next entry
    framer.label(17);
    framer.encoder.clear_fifo();
    EXPECT_EQ(framer.encoder.pending(), size_t(0));
    framer.label(18);
    framer.header(7);
    framer.label(19);
    EXPECT_EQ(framer.drain(), std::string(".HL"));

    // a transmit reset starts the superframe and the guard again
    framer.encoder.reset();
    EXPECT(!framer.encoder.header_sent());
    framer.training = 0;
    EXPECT_EQ(framer.next().slot, 0);
    framer.training = 1;
    framer.header(8);
    framer.label(20);
    EXPECT_EQ(framer.drain(), std::string("H."));
    framer.pass_guard();
    framer.header(9);
    framer.label(21);
    EXPECT_EQ(framer.drain(), std::string("HL"));
}

// A header slot decodes as a header with its word, and a slot with valid and
// frame start clear but payload bits set fits no kind
PNT_TEST(channel_transmit_decoder_kinds)
{
    std::vector<LinkWord> words(40 * kSuperframe);
    for (size_t k = 0; k < words.size(); ++k) {
        words[k].slot = int(k % kSuperframe);
        if (words[k].slot == 0)
            words[k].lanes.fill(kTrainingWord);
    }
    const size_t header = 30 * kSuperframe + 3;
    const uint16_t word = header_word(7, 0x1A5);
    for (int s = 0; s < kStreams; ++s) {
        words[header].lanes[size_t(2 * s)] = uint8_t(word >> 6);
        words[header].lanes[size_t(2 * s + 1)] = uint8_t(0x40 | (word & 0x3F));
        words[header + 1].lanes[size_t(2 * s)] = uint8_t(0x40 | 0x15);
        words[header + 1].lanes[size_t(2 * s + 1)] = uint8_t(0x40 | 0x2A);
    }
    words[header + 2].lanes[5] = 0x01;
    SerialDriver driver(words, false);
    std::array<double, kLanes> delay{};
    for (auto& value : delay)
        value = 0.5 * kBitPeriod;
    for (int lane = 0; lane < kLanes; ++lane)
        driver.set_lane_delay(lane, delay[size_t(lane)]);
    TransmitLinkDecoder decoder;
    sample(driver, delay, decoder);
    EXPECT(decoder.aligned());
    EXPECT_EQ(decoder.idle_errors(), 1);
    for (int s = 0; s < kStreams; ++s) {
        const auto& got = decoder.symbols(s);
        EXPECT_EQ(got.size(), size_t(2));
        if (got.size() != 2)
            continue;
        EXPECT(got[0].kind == SlotKind::header);
        EXPECT_EQ(got[0].label, int(word));
        EXPECT(!got[0].frame_start);
        EXPECT(got[1].kind == SlotKind::label);
        EXPECT_EQ(got[1].label, (0x15 << 6) | 0x2A);
        EXPECT(got[1].frame_start);
        EXPECT_EQ(got[1].slot, got[0].slot + 1);
    }
    EXPECT_EQ(header_word(7, 0x1A5), 0xEA5);
}
